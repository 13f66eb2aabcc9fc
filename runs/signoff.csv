name,figure,value
arran_bpu,bench_pass1_points_per_cycle,1
arran_bpu,bench_pass2_points_per_cycle,1
arran_bpu,cell_area_um2,5322.46
arran_bpu,core_area_um2,63113.7
arran_bpu,die_area_um2,216597
arran_bpu,excepted_endpoints,2516
arran_bpu,exceptions,30
arran_bpu,hold_slack_ns,0.009892
arran_bpu,max_delays_ns,2.943
arran_bpu,period_ns,0.943
arran_bpu,power_mw,418.405
arran_bpu,setup_slack_ns,0.083485
arran_bpu,synth_cells,26195
arran_bpu,timed_endpoints,60339
arran_bpu,wire_length_um,438072
arran_cam,bench_pass1_points_per_cycle,1
arran_cam,bench_pass2_points_per_cycle,1
arran_cam,cell_area_um2,6426.37
arran_cam,core_area_um2,35700
arran_cam,die_area_um2,36578.3
arran_cam,excepted_endpoints,0
arran_cam,exceptions,12
arran_cam,hold_slack_ns,0.004728
arran_cam,period_ns,0.943
arran_cam,power_mw,90.2976
arran_cam,setup_slack_ns,0.031015
arran_cam,synth_cells,35816
arran_cam,timed_endpoints,68938
arran_cam,wire_length_um,314541
