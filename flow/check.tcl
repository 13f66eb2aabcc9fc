# Checks of a placed layout: constraints, placement, macros and supplies

source [file join [file dirname [info script]] setup.tcl]

# Layout
# A DEF is read with the views that the flow made it with, so that a damaged copy of a
# checkpoint can be checked like the checkpoint itself.
set layout $::env(CHECK_LAYOUT)
if {[file extension $layout] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
    foreach lef $block_lefs {
        read_lef $lef
    }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]

# Results
set failed {}
proc report_check {check faults} {
    global failed
    if {[llength $faults] == 0} {
        puts "PASS $check"
        return
    }
    lappend failed $check
    set count [llength $faults]
    puts "FAIL $check: $count [expr {$count == 1 ? "fault" : "faults"}]"
    foreach fault [lrange $faults 0 19] {
        puts "  $fault"
    }
    if {[llength $faults] > 20} {
        puts "  and [expr {[llength $faults] - 20}] more"
    }
}

proc warning_lines {text} {
    return [lsearch -all -inline -regexp [split $text \n] {(?i)warning|error}]
}

# Constraints
# Every warning while the SDC is read counts, since an object that matches nothing only
# warns and leaves its constraint out.
set sdc_files [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(FLOW_SDC)}]
set faults {}
foreach sdc $sdc_files {
    with_output_to_variable sdc_log {
        set sdc_error [catch {read_sdc $sdc} sdc_message]
    }
    lappend faults {*}[warning_lines $sdc_log]
    if {$sdc_error} {
        lappend faults "$sdc: $sdc_message"
    }
}
report_check sdc $faults

# Timing set-up
with_output_to_variable setup_log {
    set setup_clean [check_setup -verbose]
}
set faults {}
foreach line [split $setup_log \n] {
    if {[regexp -nocase {warning|error} $line]} {
        lappend faults [string trim $line]
    } elseif {[string trim $line] ne "" && [llength $faults] > 0} {
        set last [lindex $faults end]
        if {[string length $last] < 400} {
            lset faults end "$last [string trim $line]"
        }
    }
}
if {!$setup_clean && [llength $faults] == 0} {
    lappend faults "check_setup failed: [string trim $setup_log]"
}
report_check setup $faults

# Placement
with_output_to_variable placement_log {
    set placement_error [catch {check_placement -verbose} placement_message]
}
set faults {}
if {$placement_error} {
    lappend faults {*}[warning_lines $placement_log] $placement_message
}
report_check placement $faults

# Macros
# Kit macros have their pins on one vertical edge, so they may be mirrored about the y axis
# only. Partitions face the spine, so the copies on the north edge are mirrored about the x
# axis.
set upright {}
foreach master $macro_masters {
    dict set upright $master {R0 MY}
}
foreach master $block_masters {
    dict set upright $master {R0 MX}
}

proc pin_tracks {block layer} {
    global tracks
    set name [$layer getName]
    if {![info exists tracks($name)]} {
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
            set tracks($name) {}
        } elseif {[$layer getDirection] eq "HORIZONTAL"} {
            set tracks($name) [$grid getGridY]
        } else {
            set tracks($name) [$grid getGridX]
        }
    }
    return $tracks($name)
}

proc on_track {block iterm} {
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set low [$box yMin]
        set high [$box yMax]
    } else {
        set low [$box xMin]
        set high [$box xMax]
    }
    foreach track [pin_tracks $block $layer] {
        if {$track >= $low && $track <= $high} {
            return 1
        }
    }
    return 0
}

set core [$block getCoreArea]
set manufacturing_grid [[ord::get_db_tech] getManufacturingGrid]
set faults {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    lappend macros $inst
    if {![dict exists $upright $master]} {
        lappend faults "$name: $master is not a macro of this level"
        continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "$name: placement [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni [dict get $upright $master]} {
        lappend faults "$name: orientation [$inst getOrient], not one of [dict get $upright $master]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name: outside the core"
    }
    if {[$box xMin] % $manufacturing_grid != 0 || [$box yMin] % $manufacturing_grid != 0} {
        lappend faults "$name: off the manufacturing grid"
    }
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && ![on_track $block $iterm]} {
            incr off_track
        }
    }
    if {$off_track > 0} {
        lappend faults "$name: $off_track signal pins between routing tracks"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set first_box [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set second_box [[lindex $macros $second] getBBox]
        if {max([$first_box xMin], [$second_box xMin]) < min([$first_box xMax], [$second_box xMax])
                && max([$first_box yMin], [$second_box yMin]) < min([$first_box yMax], [$second_box yMax])} {
            lappend faults "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
        }
    }
}
if {[llength $macros] == 0} {
    lappend faults "no macros found"
}
report_check macros $faults

# Supplies
set faults {}
set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supply_nets $net
    }
}
if {[llength $supply_nets] == 0} {
    lappend faults "no supply nets"
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$unconnected > 10} {
    lappend faults "[expr {$unconnected - 10}] more supply pins off their nets"
}
foreach net $supply_nets {
    with_output_to_variable grid_log {
        set grid_error [catch {check_power_grid -net [$net getName]} grid_message]
    }
    if {$grid_error} {
        lappend faults "[$net getName]: $grid_message"
        lappend faults {*}[warning_lines $grid_log]
    }
}
report_check supplies $faults

# Verdict
if {[llength $failed] > 0} {
    puts "CHECK FAILED: [join $failed {, }]"
    exit 1
}
puts "CHECK PASSED"
