name,figure,value
espalier_shp,bench_latency_cycles,20
espalier_shp,bench_pixels_per_cycle,2
espalier_shp,cell_area_um2,719831
espalier_shp,core_area_um2,2.42808e+06
espalier_shp,die_area_um2,2.49807e+06
espalier_shp,excepted_endpoints,4476
espalier_shp,exceptions,16
espalier_shp,hold_slack_ns,0.072259
espalier_shp,max_delays_ns,6.734
espalier_shp,multicycles,3
espalier_shp,period_ns,8.47
espalier_shp,pixel_rate_mps,236.128
espalier_shp,power_mw,52.7221
espalier_shp,setup_slack_ns,1.96549
espalier_shp,synth_cells,29868
espalier_shp,timed_endpoints,29958
espalier_shp,wire_length_um,2.21281e+06
espalier_shp_1080p120,bench_latency_cycles,20
espalier_shp_1080p120,bench_pixels_per_cycle,2
espalier_shp_1080p120,cell_area_um2,719831
espalier_shp_1080p120,core_area_um2,2.42808e+06
espalier_shp_1080p120,die_area_um2,2.49807e+06
espalier_shp_1080p120,excepted_endpoints,4476
espalier_shp_1080p120,exceptions,16
espalier_shp_1080p120,hold_slack_ns,0.072259
espalier_shp_1080p120,max_delays_ns,6.734
espalier_shp_1080p120,multicycles,3
espalier_shp_1080p120,period_ns,6.734
espalier_shp_1080p120,pixel_rate_mps,297
espalier_shp_1080p120,power_mw,66.0647
espalier_shp_1080p120,setup_slack_ns,0.229493
espalier_shp_1080p120,synth_cells,29868
espalier_shp_1080p120,timed_endpoints,29958
espalier_shp_1080p120,wire_length_um,2.21281e+06
espalier_shp_eco1,bench_latency_cycles,19
espalier_shp_eco1,bench_pixels_per_cycle,2
espalier_shp_eco1,cell_area_um2,686224
espalier_shp_eco1,core_area_um2,2.37259e+06
espalier_shp_eco1,die_area_um2,2.44179e+06
espalier_shp_eco1,excepted_endpoints,3992
espalier_shp_eco1,exceptions,14
espalier_shp_eco1,hold_slack_ns,0.12297
espalier_shp_eco1,max_delays_ns,8.47
espalier_shp_eco1,period_ns,8.47
espalier_shp_eco1,pixel_rate_mps,236.128
espalier_shp_eco1,power_mw,61.1801
espalier_shp_eco1,setup_slack_ns,1.01554
espalier_shp_eco1,synth_cells,31722
espalier_shp_eco1,timed_endpoints,26871
espalier_shp_eco1,wire_length_um,2.0513e+06
espalier_shp_radius3,bench_latency_cycles,21
espalier_shp_radius3,bench_pixels_per_cycle,2
espalier_shp_radius3,cell_area_um2,898106
espalier_shp_radius3,core_area_um2,3.31956e+06
espalier_shp_radius3,die_area_um2,3.40133e+06
espalier_shp_radius3,excepted_endpoints,4956
espalier_shp_radius3,exceptions,16
espalier_shp_radius3,hold_slack_ns,0.050879
espalier_shp_radius3,max_delays_ns,6.734
espalier_shp_radius3,multicycles,3
espalier_shp_radius3,period_ns,8.47
espalier_shp_radius3,pixel_rate_mps,236.128
espalier_shp_radius3,power_mw,68.969
espalier_shp_radius3,setup_slack_ns,1.01486
espalier_shp_radius3,synth_cells,38223
espalier_shp_radius3,timed_endpoints,36584
espalier_shp_radius3,wire_length_um,3.00339e+06
