name,figure,value
espalier_shp,bench_latency_cycles,19
espalier_shp,bench_pixels_per_cycle,2
espalier_shp,cell_area_um2,685520
espalier_shp,core_area_um2,2.37259e+06
espalier_shp,die_area_um2,2.44179e+06
espalier_shp,excepted_endpoints,3984
espalier_shp,exceptions,14
espalier_shp,hold_slack_ns,0.112866
espalier_shp,max_delays_ns,8.47
espalier_shp,period_ns,8.47
espalier_shp,pixel_rate_mps,236.128
espalier_shp,power_mw,61.1379
espalier_shp,setup_slack_ns,1.01549
espalier_shp,synth_cells,31774
espalier_shp,timed_endpoints,26841
espalier_shp,wire_length_um,2.04293e+06
