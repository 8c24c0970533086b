name,figure,value
chaves_mpr,bench_cycles,29955
chaves_mpr,bench_lone_plane_pixels_per_cycle_x1000,1000
chaves_mpr,bench_pixels_per_kilocycle,1000
chaves_mpr,bench_residency_to_pixel_cycles,13
chaves_mpr,bench_unequal_pixels_per_kilocycle,1000
chaves_mpr,cell_area_um2,992087
chaves_mpr,core_area_um2,3.08268e+06
chaves_mpr,die_area_um2,3.18109e+06
chaves_mpr,excepted_endpoints,6016
chaves_mpr,exceptions,12
chaves_mpr,hold_slack_ns,0.058985
chaves_mpr,max_delays_ns,68.51
chaves_mpr,period_ns,8.51
chaves_mpr,power_mw,53.0866
chaves_mpr,setup_slack_ns,0.639496
chaves_mpr,synth_cells,49749
chaves_mpr,timed_endpoints,34486
chaves_mpr,wire_length_um,2.94413e+06
