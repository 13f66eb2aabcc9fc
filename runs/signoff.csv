name,figure,value
arran_bpu,bench_pass1_points_per_cycle,1
arran_bpu,bench_pass2_end_ns,16012.5
arran_bpu,bench_pass2_points_per_cycle,1
arran_bpu,bench_pass2_start_ns,13184.4
arran_bpu,cell_area_um2,5354.97
arran_bpu,core_area_um2,62328.2
arran_bpu,die_area_um2,212818
arran_bpu,excepted_endpoints,2516
arran_bpu,exceptions,30
arran_bpu,hold_slack_ns,0.008
arran_bpu,max_delays_ns,2.943
arran_bpu,period_ns,0.943
arran_bpu,power_mw,442.473
arran_bpu,setup_slack_ns,0.030782
arran_bpu,synth_cells,26195
arran_bpu,timed_endpoints,60339
arran_bpu,wire_length_um,451071
arran_bpu_eco,bench_pass1_points_per_cycle,1
arran_bpu_eco,bench_pass2_end_ns,16012.5
arran_bpu_eco,bench_pass2_points_per_cycle,1
arran_bpu_eco,bench_pass2_start_ns,13184.4
arran_bpu_eco,cell_area_um2,5346.91
arran_bpu_eco,core_area_um2,62328.2
arran_bpu_eco,die_area_um2,212818
arran_bpu_eco,excepted_endpoints,2512
arran_bpu_eco,exceptions,30
arran_bpu_eco,hold_slack_ns,0.00799
arran_bpu_eco,max_delays_ns,2.943
arran_bpu_eco,period_ns,0.943
arran_bpu_eco,power_mw,442.436
arran_bpu_eco,setup_slack_ns,0.030598
arran_bpu_eco,synth_cells,25947
arran_bpu_eco,timed_endpoints,60157
arran_bpu_eco,wire_length_um,452620
arran_cam,bench_pass1_points_per_cycle,1
arran_cam,bench_pass2_end_ns,16012.5
arran_cam,bench_pass2_points_per_cycle,1
arran_cam,bench_pass2_start_ns,13184.4
arran_cam,cell_area_um2,6418.07
arran_cam,core_area_um2,34978
arran_cam,die_area_um2,35848.1
arran_cam,excepted_endpoints,0
arran_cam,exceptions,12
arran_cam,hold_slack_ns,0.007954
arran_cam,period_ns,0.943
arran_cam,power_mw,96.3341
arran_cam,setup_slack_ns,0.024158
arran_cam,synth_cells,35893
arran_cam,timed_endpoints,68938
arran_cam,wire_length_um,323430
