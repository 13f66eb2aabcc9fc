# Detailed route and the first timing on extracted wires

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
read_db $level_dir/groute.odb
define_scenes
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_touch [get_cells -quiet *_buf.u_cell]

# Route
# A route that has not closed by the last iteration stops the flow with its markers, since
# the cause is in the placement or the global routes and no later stage mends it.
set violations_file $level_dir/droute/violations.rpt
detailed_route -output_drc $violations_file -droute_end_iter 64 -verbose 1
if {![file exists $violations_file]} {
    error "the router wrote no violations report"
}
set report [open $violations_file]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "router violations $violations"
if {$violations > 0} {
    write_db $level_dir/droute_unfinished.odb
    write_def $level_dir/droute_unfinished.def
    error "detailed route left $violations violations, listed in $violations_file"
}

# Checkpoint
# It is written ahead of the extraction, which drops the router's patches.
write_db $level_dir/droute.odb
write_def $level_dir/droute.def

# Timing on extracted wires
set spef $level_dir/droute/droute.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
