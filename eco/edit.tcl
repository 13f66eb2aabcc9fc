# Functional ECO on the routed top: the netlist change, placement of the new cells and
# routing of the changed nets

source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/corners.tcl
read_db $::env(ECO_START)
define_scenes
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set eco_dir $level_dir/edit
file mkdir $eco_dir

source $::env(ECO_PATCH)

# Names
# The database escapes the brackets of bus bits in instance names.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [escaped $name]]
    if {$inst eq "NULL"} {
        error "no instance $name in the routed top"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return [$iterm getNet]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend result $iterm
        }
    }
    return $result
}

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# Fill goes, and comes back in the final step on the same sites wherever nothing changed.
remove_fillers
global_route -start_incremental

# Old cones
# Every cell in the fan-in of a changed endpoint or of a removed register may become dead.
set candidates [dict create]
proc collect_cone {net} {
    set stack [list $net]
    while {[llength $stack] > 0} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$net eq "NULL"} {
            continue
        }
        set source [driver $net]
        if {$source eq "NULL"} {
            continue
        }
        set inst [$source getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [is_register $inst] || [dict exists $::candidates [$inst getName]]} {
            continue
        }
        dict set ::candidates [$inst getName] 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend stack [$iterm getNet]
            }
        }
    }
}

set added_names {}
foreach register [dict get $patch added_registers] {
    lappend added_names [dict get $register name]
}
foreach endpoint [dict get $patch endpoints] {
    if {[dict get $endpoint added]} {
        continue
    }
    collect_cone [pin_net [find_inst [dict get $endpoint inst]] [dict get $endpoint pin]]
}
foreach name [dict get $patch removed_registers] {
    set inst [find_inst $name]
    foreach pin {D} {
        collect_cone [pin_net $inst $pin]
    }
}
puts "old cone cells [dict size $candidates]"

# New registers
# Synthesis maps each flop to a plain one, and its scan twin goes into the layout. It takes
# its clock and scan enable from a register of the same clock beside it in the old netlist.
set new_insts {}
foreach register [dict get $patch added_registers] {
    set name [dict get $register name]
    if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(L|R|SL)$} [dict get $register cell] -> drive vt]} {
        error "no scan twin for $name ([dict get $register cell])"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] [escaped $name]]
    set twin [find_inst [dict get $register clock_like]]
    foreach pin {CLK SE} {
        set net [pin_net $twin $pin]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    set output [odb::dbNet_create $block eco_[string map {. _ [ _ ] _ $ _} $name]]
    [$inst findITerm QN] connect $output
    lappend new_insts $inst
}

# New cells
foreach cell [dict get $patch cells] {
    set master [$db findMaster [dict get $cell cell]]
    if {$master eq "NULL"} {
        error "no master [dict get $cell cell]"
    }
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    foreach pin [dict get $cell outputs] {
        set output [odb::dbNet_create $block [dict get $cell name]_$pin]
        [$inst findITerm $pin] connect $output
    }
    lappend new_insts $inst
}

# Signals at the cone boundaries
# A port that feeds one buffer is taken after the buffer, so the port keeps its load.
proc source_net {reference} {
    switch [dict get $reference kind] {
        port {
            set bterm [$::block findBTerm [dict get $reference name]]
            if {$bterm eq "NULL"} {
                error "no port [dict get $reference name]"
            }
            set net [$bterm getNet]
            set sinks [loads $net]
            if {[llength $sinks] == 1 && [is_buffer [[lindex $sinks 0] getInst]]} {
                set buffer [[lindex $sinks 0] getInst]
                foreach iterm [$buffer getITerms] {
                    if {[$iterm isOutputSignal]} {
                        return [$iterm getNet]
                    }
                }
            }
            return $net
        }
        register - macro - old {
            return [pin_net [find_inst [dict get $reference inst]] [dict get $reference pin]]
        }
        new {
            return [pin_net [find_inst [dict get $reference cell]] [dict get $reference pin]]
        }
    }
    error "unknown reference $reference"
}

foreach cell [dict get $patch cells] {
    set inst [find_inst [dict get $cell name]]
    dict for {pin reference} [dict get $cell inputs] {
        [$inst findITerm $pin] connect [source_net $reference]
    }
}

# Changed endpoints
foreach endpoint [dict get $patch endpoints] {
    set name [dict get $endpoint inst]
    set pin [dict get $endpoint pin]
    if {[dict get $endpoint added] && $pin eq "CLK"} {
        continue
    }
    set iterm [[find_inst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    set net [source_net [dict get $endpoint source]]
    $iterm connect $net
    touch $net
}

# Scan chains
# The released description gives each chain's order. A removed flop's successor takes the
# flop's scan input, and the new flops follow their clock twin in its chain.
proc read_chains {path} {
    set chains {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        set words [split $line]
        switch [lindex $words 0] {
            chain {
                lappend chains [list [lindex $words 1] [lindex $words 2] [lindex $words 3] {}]
            }
            flop - lockup {
                set last [lindex $chains end]
                lset last 3 [concat [lindex $last 3] [list [lrange $words 0 end]]]
                lset chains end $last
            }
        }
    }
    close $handle
    return $chains
}

proc scan_input {chain index} {
    lassign $chain number scan_in scan_out members
    if {$index >= [llength $members]} {
        set buffer [find_inst scan_out_buffer_$number]
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                return $iterm
            }
        }
    }
    set element [lindex $members $index]
    set inst [find_inst [lindex $element 2]]
    return [$inst findITerm [expr {[lindex $element 0] eq "flop" ? "SI" : "D"}]]
}

# A scan input is moved on its own. Buffers that fed it alone are swept with the old cones.
proc scan_tap {iterm} {
    collect_cone [$iterm getNet]
    return $iterm
}

set chains [read_chains $::env(ECO_SCAN)]
set removed [dict create]
foreach name [dict get $patch removed_registers] {
    dict set removed $name 1
}
set twins [dict create]
foreach register [dict get $patch added_registers] {
    dict lappend twins [dict get $register clock_like] [dict get $register name]
}
set description [open $level_dir/$level.scan w]
puts $description "level [$block getName]"
foreach chain $chains {
    lassign $chain number scan_in scan_out members
    set kept {}
    for {set index 0} {$index < [llength $members]} {incr index} {
        set element [lindex $members $index]
        set name [lindex $element 2]
        if {[lindex $element 0] eq "flop" && [dict exists $removed $name]} {
            set inst [find_inst $name]
            set previous [pin_net $inst SI]
            set next [scan_tap [scan_input $chain [expr {$index + 1}]]]
            touch [$next getNet]
            $next disconnect
            $next connect $previous
            touch $previous
            continue
        }
        lappend kept $element
        if {[lindex $element 0] eq "flop" && [dict exists $twins $name]} {
            set previous [pin_net [find_inst $name] QN]
            set next [scan_tap [scan_input $chain [expr {$index + 1}]]]
            touch [$next getNet]
            $next disconnect
            foreach added [dict get $twins $name] {
                set inst [find_inst $added]
                [$inst findITerm SI] connect $previous
                touch $previous
                set previous [pin_net $inst QN]
                lappend kept [list flop $number $added [lindex $element 3]]
            }
            $next connect $previous
            touch $previous
        }
    }
    set flops 0
    set lockups 0
    foreach element $kept {
        incr [expr {[lindex $element 0] eq "flop" ? "flops" : "lockups"}]
    }
    puts $description "chain $number $scan_in $scan_out $flops $lockups"
    foreach element $kept {
        puts $description [join $element " "]
    }
}
close $description

# Removed registers and dead cells
foreach name [dict get $patch removed_registers] {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
}
set swept 0
set changed 1
while {$changed} {
    set changed 0
    foreach name [dict keys $candidates] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                if {[llength [loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
                    set used 1
                }
            }
        }
        if {!$used} {
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
            }
            odb::dbInst_destroy $inst
            incr swept
            set changed 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}
puts "cells removed [expr {$swept + [llength [dict get $patch removed_registers]]}]"
puts "cells added [llength $new_insts]"

# Placement
# Each new cell starts at the centre of the cells it connects to, placed ones first and then
# new ones already set, and only new cells move.
set unset $new_insts
set located [dict create]
for {set pass 0} {[llength $unset] > 0 && $pass < 20} {incr pass} {
    set waiting {}
    foreach inst $unset {
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            touch $net
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[lsearch -exact $new_insts $neighbour] >= 0} {
                    if {![dict exists $located [$neighbour getName]]} {
                        continue
                    }
                } elseif {[$neighbour getPlacementStatus] eq "NONE"} {
                    continue
                }
                set box [$other getBBox]
                incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count == 0} {
            lappend waiting $inst
            continue
        }
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
        dict set located [$inst getName] 1
    }
    set unset $waiting
}
if {[llength $unset] > 0} {
    error "[llength $unset] new cells connect to no placed cell"
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
write_db $level_dir/edit.odb
write_def $level_dir/edit.def

# Placed cells
set report [open $eco_dir/cells.rpt w]
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts $report [format "%-48s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $report

# Route the changed nets
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets to route [dict size $touched]"
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

set violations_file $eco_dir/violations.rpt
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
    error "the ECO route left $violations violations, listed in $violations_file"
}

# Checkpoint
# The repair step reads it as the routed database, with the wires extracted.
write_db $level_dir/droute.odb
write_def $level_dir/droute.def
file mkdir $level_dir/droute
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/droute/droute.spef
read_spef $level_dir/droute/droute.spef
report_worst_slack -max
report_worst_slack -min
report_tns
set new_names {}
foreach inst $new_insts {
    lappend new_names [$inst getName]
}
set new_cells [get_cells $new_names]
report_checks -through $new_cells -path_delay max -group_path_count 10 -digits 1 > $eco_dir/setup.rpt
report_checks -through $new_cells -path_delay min -group_path_count 10 -digits 1 > $eco_dir/hold.rpt
