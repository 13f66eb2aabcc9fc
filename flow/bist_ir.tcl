# Static IR drop of a routed level with the BIST workload, at the typical corner

package require json

set level $::env(BIST_IR_LEVEL)
set out $::env(BIST_IR_OUT)
set supply $::env(BIST_IR_SUPPLY)
set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
source $flow_dir/settings/$level.tcl

# Views
# The macros, and the partitions at the top, read power views made by flow/bist_ir.py, in
# which the cycling power is the whole leakage.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
foreach lef $::env(BIST_IR_BLOCK_LEFS) {
    read_lef $lef
}

# Where the kit has two releases of one library, the later one is read.
foreach vt $vt_flavours {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    set releases {}
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${tag}_TT_nldm_*.lib*]] {
        if {![string match *FAKE* $lib]} {
            dict set releases [regsub {_nldm_.*} [file tail $lib] {}] $lib
        }
    }
    foreach lib [dict values $releases] {
        read_liberty $lib
    }
}
set file [open $out/macro_mw.txt]
set macro_power [read $file]
close $file
dict for {master power} $macro_power {
    read_liberty $out/views/$master.lib
}

read_def $::env(BIST_IR_DEF)
read_sdc $::env(BIST_IR_SDC)

# Parasitics
source $platform/setRC.tcl
set spef $::env(BIST_IR_SPEF)
if {[file exists $spef]} {
    read_spef $spef
    puts "BIST IR parasitics extracted, $spef"
} else {
    estimate_parasitics -placement
    puts "BIST IR parasitics estimated from placement, no $spef"
}

# Activity
# Each scope is one copy of the level in the simulation. The copy with the highest power
# gives the activity for the analysis, and its power is the level's figure.
set vcd $::env(BIST_IR_VCD)
set best_scope ""
set best_power 0.0
foreach scope $::env(BIST_IR_SCOPES) {
    read_vcd -scope $scope $vcd
    set report $out/power_[string map {/ .} $scope].json
    report_power -format json > $report
    set file [open $report]
    set total [dict get [json::json2dict [read $file]] Total total]
    close $file
    puts [format "BIST IR copy %s %.4f mW" $scope [expr {$total * 1e3}]]
    if {$total > $best_power} {
        set best_scope $scope
        set best_power $total
    }
}
if {$best_scope eq ""} {
    error "no copy of $level has any power"
}
if {$best_scope ne $scope} {
    read_vcd -scope $best_scope $vcd
}
puts "BIST IR scope $best_scope"

set origins {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "internal"} {
        dict incr origins [lindex [get_property $pin activity] 2]
    }
}
dict for {origin count} $origins {
    puts "BIST IR activity $origin $count"
}

report_power
report_power -format json > $out/power.json
dict for {master power} $macro_power {
    set cells [get_cells -quiet -filter "ref_name == $master"]
    report_power -instances $cells -format json > $out/macros_$master.json
    puts "BIST IR macros $master [llength $cells] $power $out/macros_$master.json"
}

# Grid resistance
# The kit's LEF gives no layer a resistance. setRC.tcl sets M1 to M7 and the vias, and M8
# and M9 take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_net_voltage -net VDD -voltage $supply

# Drop per net
# A net is fed from the points of its feed file where there is one. Without one it is fed
# over its own pins, which must lie on the grid's top layer.
foreach net {VDD VSS} {
    set db_net [[ord::get_db_block] findNet $net]
    if {$db_net eq "NULL"} {
        error "no net $net"
    }
    set top_level 0
    foreach swire [$db_net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                set top_level [$layer getRoutingLevel]
                set top_layer [$layer getName]
            }
        }
    }
    if {$top_level == 0 || $top_layer ne $grid_top_layer} {
        error "the grid of $net does not end on $grid_top_layer"
    }

    set feed_file [expr {[info exists ::env(BIST_IR_FEED_$net)] ? $::env(BIST_IR_FEED_$net) : ""}]
    if {$feed_file ne ""} {
        set file [open $feed_file]
        set points [llength [split [string trim [read $file]] \n]]
        close $file
        puts "BIST IR feed $net $points points on $top_layer from $feed_file"
        analyze_power_grid -net $net -vsrc $feed_file -voltage_file $out/$net.voltage.csv
    } else {
        set pins 0
        foreach bterm [$db_net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne $grid_top_layer} {
                        error "pin of $net on [[$box getTechLayer] getName], not on $grid_top_layer"
                    }
                    incr pins
                }
            }
        }
        if {$pins == 0} {
            error "$net has no pins to feed it"
        }
        puts "BIST IR feed $net $pins pins on $top_layer"
        analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv
    }
    puts "BIST IR net $net"
}
puts "BIST IR DONE"
