# Clock tree: register tree, SRAM clock pins on its leaves, port budgets, repair

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
read_db $level_dir/scan_stitch.odb
define_scenes
read_sdc $::env(FLOW_SDC)
set_dont_touch [get_cells -quiet *_buf.u_cell]

# Wire values
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Port buffers
# Sign-off wants each input port to meet buffers alone or a single register, and synthesis
# leaves a few inputs on the gates in front of their registers. We put a buffer behind each
# such port. Setup repair from here on keeps its buffers, so that it takes none of these out.
set block [ord::get_db_block]
set port_buffers 0
foreach port [all_inputs -no_clocks] {
    set bterm [$block findBTerm [get_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        continue
    }
    set loads [$net getITerms]
    set masters [lmap load $loads {[$load getInst] getMaster}]
    set names [lmap master $masters {$master getName}]
    set first [lindex $masters 0]
    set register [expr {[llength $loads] == 1
        && ([$first isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$first getName]])}]
    if {$register || [llength [lsearch -all -inline -not -regexp $names {^(BUF|INV)}]] == 0} {
        continue
    }
    set box [$bterm getBBox]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name port_buffer -net_name port_net \
        -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    incr port_buffers
}
puts "buffered $port_buffers input ports"

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# flops around them, and hold repair at their inputs would then run out of room. We take
# their clock pins off the clock net here and clock them from the register tree once it is
# built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [sta::is_clock $pin]} {
            lappend sram_clock_pins [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}
puts "took [llength $sram_clock_pins] SRAM clock pins off the clock nets"

# Tree
# Partitions stay on the tree as sinks, and their timing views give the insertion delay
# inside each, so their clock pins are balanced against their own registers. The skew bound
# keeps the tree builder from spending skew on timing, which would move the port registers
# away from the mean arrival that the port budgets count from.
set tree_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -buf_list $tree_buffer -root_buf $tree_buffer -max_skew 30
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaves of the register tree, with their places and roots
# A leaf serves an SRAM only if its tree grows from the net that clocked the SRAM before.
proc clock_root {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return [$net getName]
}

proc pin_place {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set leaves {}
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || $output eq "NULL"
            || [$output getNet] eq "NULL"} {
        continue
    }
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"} {
            lappend leaves [list $inst {*}[pin_place $output] [clock_root [$output getNet]]]
            break
        }
    }
}
if {[llength $sram_clock_pins] > 0 && [llength $leaves] == 0} {
    error "no leaf of the register tree to hang the SRAM clock pins on"
}

# SRAM clock buffers
# An SRAM clock pin carries several times a flop's load, so each SRAM gets a buffer of its
# own beside its clock pins. That buffer is as slow as two stages of the tree, so we feed it
# from the net two levels above the nearest leaf, which puts the SRAM's clock within the
# spread of the flops around it.
set sram_clocks {}
set sram_roots {}
foreach entry $sram_clock_pins {
    lassign $entry iterm old_net
    set name [[$iterm getInst] getName]
    dict lappend sram_clocks $name $iterm
    dict set sram_roots $name [clock_root [$block findNet $old_net]]
}
set buffer_master [[ord::get_db] findMaster $tree_buffer]
set count 0
dict for {name iterms} $sram_clocks {
    lassign [pin_place [lindex $iterms 0]] x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf inst leaf_x leaf_y root
        if {$root ne [dict get $sram_roots $name]} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of the tree of [dict get $sram_roots $name] near $name"
    }
    set feed [[$best findITerm A] getNet]
    set parent [[$feed getFirstOutput] getInst]
    if {[regexp {^BUF} [[$parent getMaster] getName]]} {
        set feed [[$parent findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$count]
    set net [odb::dbNet_create $block sram_clock_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s clocked by %s from %s" $name [$buffer getName] [$feed getName]]
    incr count
}
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

# Port budgets
# The budgets count from the mean arrival at the registers once the tree is built, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
# The SRAMs' inputs need 50 ps of hold in both scenes, so hold repair puts a few buffers in
# front of each. We keep 5 ps of hold in hand for the routed wires.
repair_design
repair_timing -setup -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 5

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Checkpoint
write_db $level_dir/cts.odb
write_def $level_dir/cts.def
