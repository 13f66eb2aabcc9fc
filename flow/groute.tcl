# Global route: congestion, antennas and timing repair on the global routes

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
read_db $level_dir/cts.odb
define_scenes
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_touch [get_cells -quiet *_buf.u_cell]
source $platform/setRC.tcl

# Route
# Overflow stops the stage here, since detailed routing does not mend it.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -verbose -congestion_iterations 100 \
    -congestion_report_file $level_dir/groute/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Antennas
# The kit's technology LEF has no antenna rules, so we only count what the checker finds.
check_antennas -report_file $level_dir/groute/antenna.rpt

# Repair
# New and resized cells are routed again at the end of the incremental session.
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $level_dir/groute/congestion_repair.rpt

# Reports
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Checkpoint
write_db $level_dir/groute.odb
write_def $level_dir/groute.def
