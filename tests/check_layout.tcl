# Placed layout and flow settings against the floorplan and scan targets

set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# A group passes when it added no failure since it began.
proc begin_group {} {
    global failures group_start
    set group_start $failures
}

proc pass {message} {
    global failures group_start
    if {$failures == $group_start} {
        puts "pass $message"
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# Targets of each level
# The partition's 54% holds for the routed layout. Placed, before the clock tree and the hold
# buffers, it stands a little lower, hence the tolerance.
set targets {
    arran_cam {
        utilization_pct 54.0 utilization_tolerance_pct 3.0
        chains 6 signal_top M6 supply_top M6 keepouts 0
    }
    arran_bpu {
        chains 4 signal_top M7 supply_top M9 keepouts 1
        keepout_size 25.0 keepout_x_share 0.70 aspect 1.5
    }
}
set max_chain_length 1500
set max_chain_spread 0.05

# Views and layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) {
        read_lef $lef
    }
}
read_def $::env(DEF)
set block [ord::get_db_block]
set level [$block getName]
if {![dict exists $targets $level]} {
    puts "FAIL no targets for design $level"
    exit 1
}
set target [dict get $targets $level]
source [file join [file dirname [info script]] .. flow settings $level.tcl]

set die [$block getDieArea]
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

# Outline
if {[dict exists $target aspect]} {
    begin_group
    set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
    if {abs($aspect / [dict get $target aspect] - 1.0) > 0.01} {
        fail [format "outline is %.3f:1, not %.2f:1" $aspect [dict get $target aspect]]
    }
    pass [format "outline %.1f x %.1f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
}

# Utilization
# Cells, taps and macros count, fill and decap do not.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
begin_group
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {[dict exists $target utilization_pct]} {
    set goal [dict get $target utilization_pct]
    set tolerance [dict get $target utilization_tolerance_pct]
    if {abs($utilization - $goal) > $tolerance} {
        fail [format "utilization %.1f%% is not within %.1f of %.1f%%" $utilization $tolerance $goal]
    } else {
        pass [format "utilization %.1f%%" $utilization]
    }
} else {
    puts [format "utilization %.1f%%" $utilization]
}

# Keep-out
set keepout_count 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    if {![dict exists $target keepout_size]} {
        continue
    }
    set size [dict get $target keepout_size]
    set centre_x [expr {$die_x0 + [dict get $target keepout_x_share] * ($die_x1 - $die_x0)}]
    set centre_y [expr {($die_y0 + $die_y1) / 2.0}]
    if {abs($x1 - $x0 - $size) > 0.5 || abs($y1 - $y0 - $size) > 0.5
            || abs(($x0 + $x1) / 2.0 - $centre_x) > 0.5 || abs(($y0 + $y1) / 2.0 - $centre_y) > 0.5} {
        continue
    }
    incr keepout_count
    set name [format "keep-out at %.1f %.1f" $x0 $y0]
    begin_group

    set layers {}
    foreach obstruction [$block getObstructions] {
        set shape [$obstruction getBBox]
        if {[$shape xMin] <= [$box xMin] && [$shape yMin] <= [$box yMin]
                && [$shape xMax] >= [$box xMax] && [$shape yMax] >= [$box yMax]} {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    for {set index 1} {$index <= 7} {incr index} {
        if {[lsearch -exact $layers M$index] < 0} {
            fail "$name has no routing blockage on M$index"
        }
    }

    set inside 0
    foreach inst [$block getInsts] {
        set shape [$inst getBBox]
        if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax]
                && [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]} {
            incr inside
        }
    }
    if {$inside > 0} {
        fail "$name holds $inside instances"
    } else {
        pass "$name is empty"
    }
}
if {$keepout_count != [dict get $target keepouts]} {
    fail "$keepout_count keep-outs where the floorplan has [dict get $target keepouts]"
}

# Pin sides
foreach rule $pin_rules {
    lassign $rule patterns edge begin end
    begin_group
    set placed 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched || [[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$bterm getBBox]
        set x0 [microns [$box xMin]]
        set y0 [microns [$box yMin]]
        set x1 [microns [$box xMax]]
        set y1 [microns [$box yMax]]
        # Pins snap to the nearest track, so a span's ends allow one track pitch.
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        set low [expr {$begin - 0.064}]
        set high [expr {$end + 0.064}]
        switch $edge {
            top    { set ok [expr {$y1 >= $die_y1 - 0.01 && $x >= $low && $x <= $high}] }
            bottom { set ok [expr {$y0 <= $die_y0 + 0.01 && $x >= $low && $x <= $high}] }
            left   { set ok [expr {$x0 <= $die_x0 + 0.01 && $y >= $low && $y <= $high}] }
            right  { set ok [expr {$x1 >= $die_x1 - 0.01 && $y >= $low && $y <= $high}] }
        }
        if {!$ok} {
            fail [format "pin %s at %.2f %.2f is off the %s edge's span %.1f-%.1f" \
                $name $x0 $y0 $edge $begin $end]
        }
        incr placed
    }
    if {$placed == 0} {
        fail "no pin matches $patterns"
    } else {
        pass "$placed pins of $patterns on the $edge edge"
    }
}

# Macro orientation
# SRAMs stand upright with their pins on a vertical edge. The partitions face the spine:
# mirrored about the x axis on the north edge, unmirrored on the south edge.
begin_group
set sram_count 0
set partition_boxes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set orientation [$inst getOrient]
    if {[regexp {^fake(ram|regfile)} $master]} {
        incr sram_count
        if {$orientation ni {R0 MY}} {
            fail "macro [$inst getName] stands in $orientation"
        }
    }
    if {[info exists partition_rules] && $master eq $partition_master} {
        set name [string map {\\ {}} [$inst getName]]
        foreach rule $partition_rules {
            lassign $rule pattern corner expected
            if {![string match $pattern $name]} {
                continue
            }
            if {$orientation ne $expected} {
                fail "partition $name stands in $orientation, not $expected"
            }
            set box [$inst getBBox]
            set x [expr {[string match *west $corner] ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
            set y [expr {[string match north* $corner] ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
            if {$x != 0 || $y != 0} {
                fail "partition $name is not in the $corner corner of the core"
            }
            dict set partition_boxes $corner $box
        }
    }
}
pass "$sram_count SRAM orientations"

# Channels between partitions
if {[info exists partition_rules]} {
    begin_group
    foreach edge {north south} {
        if {![dict exists $partition_boxes ${edge}west] || ![dict exists $partition_boxes ${edge}east]} {
            fail "the $edge edge lacks a partition"
            continue
        }
        set channel [microns [expr {[[dict get $partition_boxes ${edge}east] xMin] \
            - [[dict get $partition_boxes ${edge}west] xMax]}]]
        if {$channel > 12.0 || $channel < 0} {
            fail [format "channel between the %s partitions is %.2f um" $edge $channel]
        }
    }
    pass "partitions in their corners, channels within 12 um"
}

# Routing layers
proc level_of {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
begin_group
set signal_top [level_of [dict get $target signal_top]]
set supply_top [level_of [dict get $target supply_top]]
foreach {setting layer} [list signal_layers [lindex $signal_layers end] \
        clock_layers [lindex $clock_layers end] grid_top_layer $grid_top_layer] {
    set limit [expr {$setting eq "grid_top_layer" ? $supply_top : $signal_top}]
    if {[level_of $layer] > $limit} {
        fail "setting $setting reaches $layer"
    }
}
foreach layer [concat $pin_hor_layers $pin_ver_layers] {
    if {[level_of $layer] > $signal_top} {
        fail "pins may go on $layer"
    }
}
set signal_shapes 0
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set limit [expr {$supply ? $supply_top : $signal_top}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getTopLayer]
            }
            if {[$layer getRoutingLevel] > $limit} {
                fail "net [$net getName] has a special wire on [$layer getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer ""
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
            set layer [$decoder getLayer]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        }
        if {$layer ne "" && [$layer getRoutingLevel] > $limit} {
            fail "net [$net getName] is routed on [$layer getName]"
            break
        }
        incr signal_shapes
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set limit [expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? $supply_top : $signal_top}]
            if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
            }
        }
    }
}
pass "routing layers up to [dict get $target signal_top], supply up to [dict get $target supply_top]"

# Scan chains
# The description lists each chain from scan_in to scan_out. Each element's scan input must
# be driven by the element before it, through buffers or pairs of inverters only, and a
# lockup latch must stand exactly where the clock domain changes.
proc source_of {net {through {^(BUF|HB)}}} {
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inversions % 2 ? {} : [list port [$bterm getName]]}]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![regexp $through $master]} {
            if {$inversions % 2} {
                return {}
            }
            return [list pin [$inst getName] [[$driver getMTerm] getName]]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return {}
        }
    }
    return {}
}

begin_group
set instances {}
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set chains {}
set listed {}
set description [open $::env(SCAN)]
set line_number 0
set chain -1
while {[gets $description line] >= 0} {
    incr line_number
    if {[regexp {^level (\S+)$} $line -> name]} {
        if {$name ne $level} {
            fail "scan description is of $name"
        }
    } elseif {[regexp {^chain (\d+) (\S+) (\S+) (\d+) (\d+)$} $line -> chain scan_in scan_out length lockups]} {
        dict set chains $chain [dict create scan_in $scan_in scan_out $scan_out \
            length $length lockups $lockups elements {}]
    } elseif {[regexp {^(flop|lockup) (\d+) (\S+) (\S+)$} $line -> kind index name domain]} {
        if {$index != $chain} {
            fail "line $line_number: $kind of chain $index under chain $chain"
            continue
        }
        dict with chains $chain {
            lappend elements [list $kind $name $domain]
        }
    } else {
        fail "line $line_number of the scan description is not understood: $line"
    }
}
close $description

if {[dict size $chains] != [dict get $target chains]} {
    fail "[dict size $chains] scan chains where the plan has [dict get $target chains]"
}
set lengths {}
dict for {chain record} $chains {
    set previous [list port [dict get $record scan_in]]
    set previous_domain ""
    set flops 0
    set lockups 0
    set last_flop ""
    foreach element [dict get $record elements] {
        lassign $element kind name domain
        if {![dict exists $instances $name]} {
            fail "chain $chain: $name is not in the layout"
            set previous {}
            continue
        }
        set inst [dict get $instances $name]
        set master [[$inst getMaster] getName]
        if {$kind eq "flop"} {
            if {![string match SDFH* $master]} {
                fail "chain $chain: $name is a $master"
            }
            if {[dict exists $listed $name]} {
                fail "chain $chain: $name is listed twice"
            }
            dict set listed $name $chain
            if {$previous_domain ne "" && $domain ne $previous_domain} {
                fail "chain $chain: no lockup between $previous_domain and $domain before $name"
            }
            set input [[$inst findITerm SI] getNet]
            set output QN
            set previous_domain $domain
            set last_flop $name
            incr flops
        } else {
            if {![string match DLL* $master]} {
                fail "chain $chain: lockup $name is a $master"
            }
            if {$domain ne $previous_domain} {
                fail "chain $chain: lockup $name is clocked as $domain after a $previous_domain flop"
            }
            set input [[$inst findITerm D] getNet]
            set output Q
            set previous_domain ""
            incr lockups
        }
        if {$input eq "NULL" || [source_of $input] ne $previous} {
            fail "chain $chain: $name is not fed by [lindex $previous end-1]"
        }
        set previous [list pin [$inst getName] $output]
    }
    set port [$block findBTerm [dict get $record scan_out]]
    if {$port eq "NULL" || [source_of [$port getNet] {^(BUF|HB|AND2)}] ne $previous} {
        fail "chain $chain does not end on [dict get $record scan_out]"
    }
    if {$flops != [dict get $record length] || $lockups != [dict get $record lockups]} {
        fail "chain $chain lists $flops flops and $lockups lockups against its header"
    }
    if {$last_flop ne "" && [string match $sync_first_stage_pattern $last_flop]} {
        fail "chain $chain ends on the synchronizer stage $last_flop"
    }
    lappend lengths $flops
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $listed [string map {\\ {}} [$inst getName]]]} {
            fail "scan flop [$inst getName] is in no chain"
        }
    }
}
if {[llength $lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest > $max_chain_length} {
        fail "longest chain holds $longest flops"
    }
    if {$longest == 0 || double($longest - $shortest) / $longest > $max_chain_spread} {
        fail "chain lengths $shortest to $longest spread over [expr {100 * $max_chain_spread}]%"
    }
    pass "[llength $lengths] chains of $shortest to $longest flops, $scan_flops scan flops"
}

if {$failures > 0} {
    puts "LAYOUT CHECK FAILED: $failures"
    exit 1
}
puts "LAYOUT CHECK PASSED"
exit 0
