# Partition views for the top: abstract and a timing model at one corner

source [file join [file dirname [info script]] setup.tcl]
read_db $level_dir/scan_stitch.odb

# The views' own constraints leave the clock port undriven, since a timing model would add
# that driver's delay to each of its arcs.
read_sdc [file join [file dirname $flow_dir] constraints $level views.sdc]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Each corner's model is written in a session of its own, since a session with several
# corners gives every model the slow clock-to-output delays.
file mkdir $level_dir/views
set role [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ${level}_$role -cell_name $level $level_dir/views/${level}_$role.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $level_dir/views/$level.lef
}
