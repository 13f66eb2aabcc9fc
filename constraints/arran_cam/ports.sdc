# Partition ports, arranged by interface

# Drive and load
# The timing views for the top leave every input undriven, because a timing model adds a
# driver's delay to the arcs of its input, and of the clock port to every arc.
if {![info exists timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# Every functional port is registered at the partition edge, and the top takes 60% of the
# period on each side. The static controls, cam_id and the scan ports get the same share.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.6 * $clk_period}]

# Clock, reset and strap
set_input_delay {*}$outside -max $budget [get_ports {rst_n cam_id*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n cam_id*}]

# Point broadcast
set_input_delay {*}$outside -max $budget [get_ports {pb_valid pb_data*}]
set_input_delay {*}$outside -min 0 [get_ports {pb_valid pb_data*}]
set_output_delay {*}$outside -max $budget [get_ports pb_ready]
set_output_delay {*}$outside -min 0 [get_ports pb_ready]

# Results
set_output_delay {*}$outside -max $budget [get_ports {res_valid res_marker res_class* res_cell*}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_marker res_class* res_cell*}]
set_input_delay {*}$outside -max $budget [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# Map write
set_input_delay {*}$outside -max $budget [get_ports {map_valid map_first map_last map_data* map_unload}]
set_input_delay {*}$outside -min 0 [get_ports {map_valid map_first map_last map_data* map_unload}]
set_output_delay {*}$outside -max $budget [get_ports {map_ready map_loaded}]
set_output_delay {*}$outside -min 0 [get_ports {map_ready map_loaded}]

# BIST
set_input_delay {*}$outside -max $budget [get_ports bist_start]
set_input_delay {*}$outside -min 0 [get_ports bist_start]
set_output_delay {*}$outside -max $budget [get_ports {bist_done bist_fail* bist_signature*}]
set_output_delay {*}$outside -min 0 [get_ports {bist_done bist_fail* bist_signature*}]

# Static controls and scan
set_input_delay {*}$outside -max $budget [get_ports {test_mode bist_mode scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode bist_mode scan_en scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
