name,figure,value
espalier_shp,bench_latency_cycles,19
espalier_shp,bench_pixels_per_cycle,2
espalier_shp,cell_area_um2,685010
espalier_shp,core_area_um2,2.37259e+06
espalier_shp,die_area_um2,2.44179e+06
espalier_shp,excepted_endpoints,3980
espalier_shp,exceptions,14
espalier_shp,hold_slack_ns,0.037861
espalier_shp,max_delays_ns,8.47
espalier_shp,period_ns,8.47
espalier_shp,pixel_rate_mps,236.128
espalier_shp,power_mw,61.2225
espalier_shp,setup_slack_ns,0.877808
espalier_shp,synth_cells,31795
espalier_shp,timed_endpoints,26826
espalier_shp,wire_length_um,2.06773e+06
