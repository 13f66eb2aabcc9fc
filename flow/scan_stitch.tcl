# Scan stitch: chains ordered by placement, lockup latches between clock domains

source [file join [file dirname [info script]] setup.tcl]
read_db $level_dir/place.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Named buffers
# The mode constraints hold test_mode and bist_mode by case analysis on these buffers'
# outputs, so repair must neither remove nor rename them.
set_dont_touch [get_cells -quiet *_buf.u_cell]

set block [ord::get_db_block]
set db [ord::get_db]

# Scan flops and their clock domains
# A flop's domain is the set of clocks that reach its clock pin. With test_mode free in the
# flow's constraints, the NPU-side flops see both npu_clk and clk through the clock
# multiplexer, so they form a domain of their own.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clocks {}
    foreach clock [get_property [sta::find_pin [$inst getName]/CLK] clocks] {
        lappend clocks [get_name $clock]
    }
    if {[llength $clocks] == 0} {
        error "scan flop [$inst getName] has no clock"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops [list $inst $x $y [join [lsort $clocks] +]]
}
set flop_count [llength $flops]
set chain_length [expr {int(ceil(double($flop_count) / $scan_chains))}]
if {$chain_length > $max_chain_length} {
    error "$flop_count flops in $scan_chains chains exceed $max_chain_length a chain"
}

# Placement order
# Flops are read in horizontal bands, alternately west to east and east to west, and the
# order is cut into equal runs, so each chain covers a compact group of bands.
set band_height [ord::microns_to_dbu $scan_band_height]
set ordered {}
foreach flop $flops {
    lassign $flop inst x y domain
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend ordered [list $band $key $flop]
}
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]

# Chains
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {($chain * $flop_count) / $scan_chains}]
    set last [expr {(($chain + 1) * $flop_count) / $scan_chains - 1}]
    set members {}
    foreach entry [lrange $ordered $first $last] {
        lappend members [lindex $entry 2]
    }

    # One run a domain, in the order in which the domains first appear
    set domains {}
    foreach flop $members {
        set domain [lindex $flop 3]
        if {[lsearch -exact $domains $domain] < 0} {
            lappend domains $domain
        }
    }
    set grouped {}
    foreach domain $domains {
        foreach flop $members {
            if {[lindex $flop 3] eq $domain} {
                lappend grouped $flop
            }
        }
    }

    # A chain must not end on a synchronizer's first stage, whose output is not yet settled
    # when the tester samples scan_out.
    set end [expr {[llength $grouped] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
        set name [[lindex $grouped $index 0] getName]
        if {![string match $sync_first_stage_pattern $name]} {
            break
        }
    }
    if {$index < 0} {
        error "chain $chain holds only synchronizer first stages"
    }
    if {$index != $end && [lindex $grouped $index 3] eq [lindex $grouped $end 3]} {
        set moved [lindex $grouped $index]
        set grouped [concat [lreplace $grouped $index $index] [list $moved]]
    } elseif {$index != $end} {
        error "chain $chain ends on a synchronizer first stage with no flop of its domain to take its place"
    }
    lappend chains $grouped
}

# Port nets
proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no scan port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# The RTL ties scan_out low. The port gets a net of its own, driven by a buffer from the
# chain's last flop, and a tie cell left without loads is removed.
proc scan_output_input {block name chain} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no scan port $name"
    }
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
        $port disconnect
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
            foreach iterm [$old_net getITerms] {
                set driver [$iterm getInst]
                set input [$driver findITerm A]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set tie_net [$input getNet]
                    odb::dbInst_destroy $driver
                    if {[llength [$tie_net getITerms]] == 1} {
                        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
                        odb::dbNet_destroy $tie_net
                    }
                } else {
                    odb::dbInst_destroy $driver
                }
            }
            odb::dbNet_destroy $old_net
        }
    }
    set net_name $name
    if {[$block findNet $net_name] ne "NULL"} {
        set net_name scan_out_net_$chain
    }
    set net [odb::dbNet_create $block $net_name]
    $port connect $net

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer] scan_out_buffer_$chain]
    [$buffer findITerm Y] connect $net
    if {$::scan_out_gate_pattern eq ""} {
        return [$buffer findITerm A]
    }

    # Where scan_out must stay low outside test mode, an AND with test_mode drives the
    # port's buffer. Sign-off wants a buffer at every port, and a gate alone is logic.
    set gated_net [odb::dbNet_create $block scan_out_gated_$chain]
    [$buffer findITerm A] connect $gated_net
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_gate] scan_out_gate_$chain]
    [$gate findITerm Y] connect $gated_net
    [$gate findITerm B] connect $::scan_out_gate_net
    return [$gate findITerm A]
}

# Test mode net for the scan output gates
if {$scan_out_gate_pattern ne ""} {
    set scan_out_gate_net ""
    foreach inst [$block getInsts] {
        if {[string match $scan_out_gate_pattern [string map {\\ {}} [$inst getName]]]} {
            set scan_out_gate_net [[$inst findITerm Y] getNet]
        }
    }
    if {$scan_out_gate_net eq ""} {
        error "no instance matches $scan_out_gate_pattern for the scan output gates"
    }
}

proc place_beside {inst neighbour} {
    set location [$neighbour getLocation]
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setPlacementStatus PLACED
}

# Stitch
set lockup_master [$db findMaster $scan_lockup_master]
set description [open $level_dir/$level.scan w]
puts $description "level $level"
set lockup_total 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port_index [expr {$scan_port_offset + $chain}]
    set scan_in "scan_in\[$port_index\]"
    set scan_out "scan_out\[$port_index\]"
    set members [lindex $chains $chain]
    set lines {}
    set lockups 0
    set previous_net [port_net $block $scan_in]
    set previous_flop {}
    foreach flop $members {
        lassign $flop inst x y domain
        set si [$inst findITerm SI]
        $si disconnect
        if {$previous_flop ne "" && [lindex $previous_flop 3] ne $domain} {
            # The latch is open while the launching clock is low, so the next domain's
            # flop can capture late in that clock's cycle without losing the bit.
            set launch [lindex $previous_flop 0]
            set name scan_lockup_${chain}_$lockups
            set latch [odb::dbInst_create $block $lockup_master $name]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            set previous_net [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $previous_net
            place_beside $latch $launch
            lappend lines "lockup $chain $name [lindex $previous_flop 3]"
            incr lockups
        }
        $si connect $previous_net
        lappend lines "flop $chain [string map {\\ {}} [$inst getName]] $domain"
        set previous_net [[$inst findITerm QN] getNet]
        set previous_flop $flop
    }
    set output [scan_output_input $block $scan_out $chain]
    $output connect $previous_net
    place_beside [$output getInst] [lindex $previous_flop 0]
    place_beside [$block findInst scan_out_buffer_$chain] [lindex $previous_flop 0]

    puts $description "chain $chain $scan_in $scan_out [llength $members] $lockups"
    puts $description [join $lines \n]
    incr lockup_total $lockups
    lappend lengths [llength $members]
}
close $description
global_connect
puts "stitched $flop_count flops into $scan_chains chains of [join $lengths {, }] with $lockup_total lockups"

# Legalize and repair
# The scan inputs load each flop's output a little more, which matters on the port paths.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# Routability
check_routability -allow_congestion -report_file $level_dir/scan_stitch/congestion.rpt

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Checkpoint
write_db $level_dir/scan_stitch.odb
write_def $level_dir/scan_stitch.def
write_verilog $level_dir/scan_stitch.v
