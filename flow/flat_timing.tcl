# Flat timing of the top with its partitions, one mode at one corner a session

set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out_dir $::env(FLAT_OUT)
set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir
set_cmd_units -time ps -capacitance fF

proc fail {message} {
    puts "FLAT TIMING ERROR: $message"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "missing input $path"
    }
    return $path
}

proc output_of {script} {
    if {[catch {with_output_to_variable text $script} message]} {
        fail "$script: $message"
    }
    return $text
}

# Sign-off runs
# Each level's parasitics come from its sign-off run, which records a hash of the layout it
# was given. A run of an earlier layout would leave nets unmatched or, worse, matched to the
# wrong wires, so we refuse it.
foreach {level run def} [list $top $::env(FLAT_TOP_RUN) $::env(FLAT_TOP_DEF) \
        $partition $::env(FLAT_PARTITION_RUN) $::env(FLAT_PARTITION_DEF)] {
    set report [open [need_file $run/report.json]]
    set record [read $report]
    close $report
    set key [string map {. \\.} $def]
    if {![regexp "\"$key\": \"(\[0-9a-f\]{64})\"" $record -> recorded]} {
        fail "$run/report.json names no layout $def"
    }
    set hash [lindex [exec sha256sum [need_file $def]] 0]
    if {$hash ne $recorded} {
        fail "$run was signed off on an earlier $def"
    }
    set spef($level) [need_file $run/parasitics/$corner.spef]
    puts "parasitics of $level: $spef($level)"
}

# Libraries
# Where the kit has two releases of one library, the later one is read, as in the layout.
foreach tag {LVT RVT SLVT} {
    set releases {}
    foreach lib [lsort [glob -nocomplain $kit_libs/asap7sc7p5t_*_${tag}_${corner}_nldm_*.lib*]] {
        if {![string match *FAKE* $lib]} {
            dict set releases [regsub {_nldm_.*} [file tail $lib] {}] $lib
        }
    }
    if {[dict size $releases] == 0} {
        fail "no $tag libraries at corner $corner"
    }
    foreach lib [dict values $releases] {
        read_liberty $lib
    }
}
foreach macro $::env(FLAT_MACROS) {
    read_liberty [need_file $kit_libs/$macro.lib]
}

# Netlists
# Fill and tap cells have no timing view and are already stripped. Every other cell must
# link to a library cell, so that no box hides a path.
read_verilog [need_file $::env(FLAT_PARTITION_NETLIST)]
read_verilog [need_file $::env(FLAT_TOP_NETLIST)]
if {![link_design -hier -no_black_boxes $top]} {
    fail "$top does not link from Liberty and the two netlists alone"
}
set instances [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] {get_full_name $cell}]]
if {[llength $instances] == 0} {
    fail "$top holds no instance of $partition"
}
puts "partition instances: $instances"

# Parasitics
read_spef $spef($top)
foreach instance $instances {
    read_spef -path $instance $spef($partition)
}

# A driver without parasitics is only allowed on a net that reaches no other pin.
set annotation [output_of {report_parasitic_annotation -report_unannotated}]
if {[regexp -all {Found \d+ } $annotation] != 2} {
    fail "report_parasitic_annotation is not understood"
}
set bare 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
        set section [expr {$partial eq "" ? "whole" : "partial"}]
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        fail "unannotated driver $name is not a pin"
    }
    set others [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin]]]
    if {$section eq "partial" || $others > 1} {
        puts "no parasitics ($section): $name"
        incr bare
    }
}
if {$bare > 0} {
    fail "$bare driven nets lack parasitics"
}

# Constraints
# The sign-off helper that the SDC sources reads clock arrivals once the tree is built. Its
# mean arrival now counts the partitions' registers too, so port budgets shift a little from
# the top's own sign-off, where the partitions are boxes.
set ::clock_tree_built 1
set sdc_log [output_of [list read_sdc [need_file $::env(FLAT_SDC)]]]
puts -nonewline $sdc_log
set sdc_out [open $out_dir/sdc.log w]
puts -nonewline $sdc_out $sdc_log
close $sdc_out

# A warning means a line that did not take, such as an exception whose pins are no endpoints
# once the partitions are flat. We time on and fail the session at the end.
set faults {}
foreach line [split $sdc_log \n] {
    if {[regexp -nocase {warning|error} $line]} {
        lappend faults "constraints: [string trim $line]"
    }
}
if {[llength [all_clocks]] == 0} {
    fail "$::env(FLAT_SDC) defines no clock"
}
foreach clock [all_clocks] {
    if {[get_property $clock is_virtual] == 0} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Slack of the whole design
proc slack_of {pattern text} {
    if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
        fail "no value in '[string trim $text]'"
    }
    return $value
}
foreach side {max min} {
    set wns($side) [slack_of {worst slack \S+ (\S+)} [output_of [list report_worst_slack -$side -digits 1]]]
    set tns($side) [slack_of {tns \S+ (\S+)} [output_of [list report_tns -$side -digits 1]]]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $out_dir/hold.rpt

# Paths across a partition boundary
# A path enters a partition through one of its input pins and leaves through an output pin.
# We keep the worst ten of each direction and side, and the worst one in full.
set pins(into) [get_pins -filter "direction == input" [lmap instance $instances {string cat $instance /*}]]
set pins(out_of) [get_pins -filter "direction == output" [lmap instance $instances {string cat $instance /*}]]
set boundary [open $out_dir/boundary.rpt w]
foreach side {max min} {
    foreach direction {into out_of} {
        set text [output_of [list report_checks -path_delay $side -through $pins($direction) \
            -format summary -group_path_count 10 -sort_by_slack -digits 1 -no_line_splits]]
        puts $boundary "$side paths $direction the partitions\n$text"
        set worst($side,$direction) {}
        foreach line [split $text \n] {
            if {[regexp {^(\S+) \([^)]*\)\s+(\S+) \([^)]*\)\s+(-?[0-9.]+)$} $line -> from to slack]} {
                set worst($side,$direction) [list $slack $from $to]
                break
            }
        }
        if {$worst($side,$direction) eq ""} {
            fail "no $side path $direction the partitions is timed"
        }
        set path [output_of [list report_checks -path_delay $side -through $pins($direction) \
            -group_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1]]
        puts $boundary [lindex [regexp -inline {Startpoint.*?slack \([A-Z]+\)} $path] 0]\n
    }
}
close $boundary

# Summary
set summary [open $out_dir/summary.txt w]
puts $summary [format "%-8s %-3s setup wns %8.1f tns %10.1f   hold wns %8.1f tns %10.1f" \
    $mode $corner $wns(max) $tns(max) $wns(min) $tns(min)]
foreach side {max min} {
    foreach direction {into out_of} {
        lassign $worst($side,$direction) slack from to
        puts $summary [format "%-8s %-3s boundary %-5s %-6s %8.1f  %s -> %s" $mode $corner \
            [dict get {max setup min hold} $side] $direction $slack $from $to]
    }
}
close $summary
set summary [open $out_dir/summary.txt]
puts -nonewline [read $summary]
close $summary

if {$wns(max) < 0 || $wns(min) < 0} {
    lappend faults "negative slack"
}
foreach fault $faults {
    puts "FLAT TIMING FAULT: $fault"
}
if {[llength $faults] > 0} {
    puts "FLAT TIMING FAILED: $mode at $corner: [join $faults {; }]"
    exit 1
}
puts "FLAT TIMING PASSED: $mode at $corner"
exit 0
