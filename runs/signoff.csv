name,figure,value
chaves_mpr,bench_cycles,29934
chaves_mpr,bench_lone_plane_pixels_per_cycle_x1000,615
chaves_mpr,bench_pixels_per_kilocycle,1000
chaves_mpr,bench_residency_to_pixel_cycles,13
chaves_mpr,cell_area_um2,687788
chaves_mpr,core_area_um2,2.55777e+06
chaves_mpr,die_area_um2,2.64758e+06
chaves_mpr,excepted_endpoints,4788
chaves_mpr,exceptions,12
chaves_mpr,hold_slack_ns,0.074665
chaves_mpr,max_delays_ns,68.51
chaves_mpr,period_ns,8.51
chaves_mpr,power_mw,44.8031
chaves_mpr,setup_slack_ns,1.32418
chaves_mpr,synth_cells,32169
chaves_mpr,timed_endpoints,26416
chaves_mpr,wire_length_um,1.88631e+06
