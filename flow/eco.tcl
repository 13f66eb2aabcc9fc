# Timing ECO on the routed design: repair in the sign-off modes, reroute what changed

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
read_db $level_dir/droute.odb
set ::clock_tree_built 1

# Sign-off modes
# The flow constraints leave the test controls free, which times shift paths at the
# functional period and never times the test-mode clocking of the top. Here we repair
# against the sign-off modes themselves, each at the slow and the fast corner.
set modes {}
foreach sdc $::env(ECO_SDCS) {
    set mode [file rootname [file tail $sdc]]
    set_mode $mode
    define_scenes $mode
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    lappend modes $mode
}
set_mode [lindex $modes 0]
set_dont_touch [get_cells -quiet *_buf.u_cell]
source $platform/setRC.tcl

# Extracted wires, from the routing stage
read_spef $level_dir/droute/droute.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# Cells before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair
# We keep 3 ps of hold in hand here, since the new wires are short and little is left to
# move them.
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 3

# Legalize the new and resized cells
# Cells that kept their master and place are locked, so only the changed ones move.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
puts "[llength $changed] cells are new, moved or resized"

# Reroute the touched nets
# The nets of every changed cell lose their wires, so that the global and detailed routes
# take them up again from their new pins.
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "[dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $level_dir/eco/congestion.rpt

set violations_file $level_dir/eco/violations.rpt
detailed_route -output_drc $violations_file -droute_end_iter 64 -verbose 1
if {![file exists $violations_file]} {
    error "the router wrote no violations report"
}
set report [open $violations_file]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "router violations $violations"
if {$violations > 0} {
    error "the ECO route left $violations violations, listed in $violations_file"
}

# Checkpoint
# It is written ahead of the extraction, which drops the router's patches.
write_db $level_dir/eco.odb
write_def $level_dir/eco.def

# Timing on the new wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/eco/eco.spef
read_spef $level_dir/eco/eco.spef
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
