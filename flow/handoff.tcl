# Hand-off views of a routed level at one corner

source [file join [file dirname [info script]] setup.tcl]
read_db $level_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $level_dir/final/final.spef

# Timing model
# Each corner is written in a session of its own, since a session with several corners gives
# every model the slow clock-to-output delays.
set handoff $level_dir/handoff
set role [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ${level}_$role -cell_name $level $handoff/${level}_$role.lib

# Abstract, netlist, parasitics and constraints
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
    write_verilog $handoff/$level.v
    file copy -force $level_dir/final/final.spef $handoff/$level.spef
    write_sdc $handoff/$level.sdc
}
