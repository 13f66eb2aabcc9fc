# Scan swap: every flop outside the TAP becomes its scan twin

source [file join [file dirname [info script]] setup.tcl]
read_db $level_dir/floorplan.odb
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable net
# The enable is taken behind the port's own buffers, where the RTL hands it to the logic.
set enable_net [[$block findBTerm scan_en] getNet]
while 1 {
    set loads {}
    foreach iterm [$enable_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        break
    }
    set enable_net [[$inst findITerm Y] getNet]
}
puts "scan enable net [$enable_net getName]"

# Flops
# The TAP holds test_mode, so it stays out of the chains. Any other sequential cell without
# a rising-edge scan twin stops the stage, since the chains hold rising-edge flops only.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        continue
    }
    if {$scan_exclude_pattern ne "" && [string match $scan_exclude_pattern $name]} {
        incr kept
        continue
    }
    if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
        error "no scan twin for $name ([$master getName])"
    }
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan twin SDFH${drive}_ASAP7_75t_$vt is not in the library"
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $enable_net

    # SI follows the flop's own output until the chains are stitched, so that no input
    # floats and no tie net with thousands of loads pulls on the placement.
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_qn]
        [$scan_flop findITerm QN] connect $output
    }
    [$scan_flop findITerm SI] connect $output
    incr swapped
}
global_connect

# Counts
set masters {}
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
set counts [open $level_dir/scan_swap/counts.rpt w]
puts $counts "instances [llength [$block getInsts]]"
puts $counts "scan_flops $swapped"
puts $counts "kept_flops $kept"
foreach master [lsort [dict keys $masters]] {
    if {[regexp {^(SDF|DFF|DLL|DHL|TAPCELL|fake)} $master]} {
        puts $counts "$master [dict get $masters $master]"
    }
}
close $counts
puts "swapped $swapped flops, kept $kept"

# Checkpoint
write_db $level_dir/scan_swap.odb
write_def $level_dir/scan_swap.def
