# Final: fill, checks, the final database, DEF and netlist, and timing on extracted wires

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
read_db $level_dir/eco.odb
define_scenes
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Fill
# Every row is filled, since the layout deck checks the wells and implants across the rows.
# Plain fillers carry no metal above the rails, so the routes stay as they are.
# Each gap takes fillers of the flavour of the cells beside it.
# A blockage that lies over rows, such as the rail-end ones, has done its work once the
# cells are placed, and goes first, so that its rows are filled too.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds xMax] > [$box xMin] && [$bounds xMin] < [$box xMax]
                && [$bounds yMax] > [$box yMin] && [$bounds yMin] < [$box yMax]} {
            odb::dbBlockage_destroy $blockage
            break
        }
    }
}
set fillers {}
foreach vt $vt_flavours {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Checks
check_antennas -report_file $level_dir/final/antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# Checkpoint
# It is written ahead of the extraction, which drops the router's patches.
write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog $level_dir/final.v

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/final/final.spef
read_spef $level_dir/final/final.spef
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Threshold voltage mix
set counts {L 0 R 0 SL 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
        incr total
    }
}
dict for {vt count} $counts {
    puts [format "cells of flavour %-2s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}

# Static drop
# A partition is fed over its top straps, and the top from its bumps, where VDD and VSS
# alternate so that one bump in two feeds each net. The kit's LEF gives M8 and M9 no
# resistance, which stops the analysis, so they take the extraction rules' values.
if {[info exists bump_pitch]} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set pitch [expr {round($bump_pitch)}]
    set_pdnsim_source_settings -bump_dx $pitch -bump_dy $pitch -bump_size 16 -bump_interval 2
    set source_type BUMPS
} else {
    set source_type STRAPS
}
# The SRAM views name 0.7 V, so the slow corner's supply is set here.
set_pdnsim_net_voltage -net VDD -voltage 0.63 -corner SS
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner SS -source_type $source_type \
        -voltage_file $level_dir/final/$net.voltage.csv
}
