name,figure,value
chaves_mpr,bench_cycles,30037
chaves_mpr,bench_lone_plane_pixels_per_cycle_x1000,1000
chaves_mpr,bench_pixels_per_kilocycle,1000
chaves_mpr,bench_residency_to_pixel_cycles,13
chaves_mpr,bench_unequal_pixels_per_kilocycle,1000
chaves_mpr,cell_area_um2,939611
chaves_mpr,core_area_um2,3.00541e+06
chaves_mpr,die_area_um2,3.1026e+06
chaves_mpr,excepted_endpoints,19012
chaves_mpr,exceptions,10
chaves_mpr,hold_slack_ns,0.014675
chaves_mpr,max_delays_ns,68.51
chaves_mpr,period_ns,8.51
chaves_mpr,power_mw,52.1418
chaves_mpr,setup_slack_ns,0.916311
chaves_mpr,synth_cells,47792
chaves_mpr,timed_endpoints,42990
chaves_mpr,wire_length_um,2.69192e+06
chaves_mpr_eco,bench_cycles,30037
chaves_mpr_eco,bench_lone_plane_pixels_per_cycle_x1000,1000
chaves_mpr_eco,bench_pixels_per_kilocycle,1000
chaves_mpr_eco,bench_residency_to_pixel_cycles,13
chaves_mpr_eco,bench_unequal_pixels_per_kilocycle,1000
chaves_mpr_eco,cell_area_um2,940108
chaves_mpr_eco,core_area_um2,3.00541e+06
chaves_mpr_eco,die_area_um2,3.1026e+06
chaves_mpr_eco,excepted_endpoints,21682
chaves_mpr_eco,exceptions,11
chaves_mpr_eco,hold_slack_ns,0.013974
chaves_mpr_eco,max_delays_ns,68.51
chaves_mpr_eco,period_ns,8.51
chaves_mpr_eco,power_mw,52.7915
chaves_mpr_eco,setup_slack_ns,0.822277
chaves_mpr_eco,synth_cells,47880
chaves_mpr_eco,timed_endpoints,41337
chaves_mpr_eco,wire_length_um,2.68591e+06
