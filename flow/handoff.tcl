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
    # The level draws its supply along the whole length of each pin strap, while a drop
    # analysis of the parent puts a block's current at the middle of each pin shape. Each
    # strap is therefore also given as pieces 2.16 um long, which lie inside it and add no
    # metal, so that the parent sees the current spread along the strap.
    # A level fed from bumps has no parent grid, so it keeps its straps whole.
    set piece 2160
    foreach net [expr {[info exists bump_pitch] ? {} : {VDD VSS}}] {
        foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set layer [$box getTechLayer]
                    set x0 [$box xMin]
                    set y0 [$box yMin]
                    set x1 [$box xMax]
                    set y1 [$box yMax]
                    if {$x1 - $x0 >= $y1 - $y0} {
                        for {set x $x0} {$x + $piece <= $x1} {incr x $piece} {
                            odb::dbBox_create $bpin $layer $x $y0 [expr {$x + $piece}] $y1
                        }
                    } else {
                        for {set y $y0} {$y + $piece <= $y1} {incr y $piece} {
                            odb::dbBox_create $bpin $layer $x0 $y $x1 [expr {$y + $piece}]
                        }
                    }
                }
            }
        }
    }
    write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
    write_verilog $handoff/$level.v
    file copy -force $level_dir/final/final.spef $handoff/$level.spef
    write_sdc $handoff/$level.sdc
}
