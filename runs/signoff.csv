name,figure,value
arran_cam,bench_pass1_points_per_cycle,1
arran_cam,bench_pass2_points_per_cycle,1
arran_cam,cell_area_um2,6415.23
arran_cam,core_area_um2,35700
arran_cam,die_area_um2,36578.3
arran_cam,excepted_endpoints,0
arran_cam,exceptions,12
arran_cam,hold_slack_ns,0.008181
arran_cam,period_ns,0.943
arran_cam,power_mw,90.235
arran_cam,setup_slack_ns,0.026955
arran_cam,synth_cells,35816
arran_cam,timed_endpoints,68938
arran_cam,wire_length_um,315944
