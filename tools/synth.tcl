# Synthesis of one level at the slow corner, run by tools.mk

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]
set_thread_count $threads

# Standard cells
# The kit's cells come first because the first library sets the units (ps, fF); the macros'
# views are in ns and pF.
set kit_libs $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $kit_libs/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
        if {![string match *FAKE* $lib]} {
            read_liberty $lib
        }
    }
}

# Macros and hardened blocks
foreach macro $env(SYNTH_MACROS) {
    read_liberty $kit_libs/$macro.lib
}
foreach lib $env(SYNTH_BLOCK_LIBS) {
    read_liberty $lib
}

# Cells kept out
# Tiny drives and the fractional sizes stay out as in the platform's own flow. Every flop must
# have a scan twin for the swap after the floorplan, so DFFHQx4 and DFFLQx4 stay out, and scan
# flops, clock gates and latches come only from later steps.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}

# Registers
# Registers keep their names and number so that the sign-off comparison with the RTL and the
# scan swap can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
foreach file $env(SYNTH_FILES) {
    read_rtl -top $top $file
}
foreach module $env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $module
}
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Build
# We aim at 80% of each clock period (754 ps of the 943 ps clk) and build register paths 5%
# longer still, so that placement, scan, the clock tree and routing start with margin while
# the constraints stay at 943 ps. On the partition this took 7% more cells, and raised the
# worst slack before placement repair from -60 ps to +5 ps and after it from +22 ps to +44 ps.
set_layout_estimate -figures {derate 0.05 aim 0.8}
synthesize -effort high -stages $out/stages
write_netlist $out/netlist.v

# Reports
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 10 -digits 1 -from [all_registers -clock_pins] > $out/paths.rpt

# Counts for the cell budget, the threshold mix and the scan chains
set cells [get_cells *]
set buffers [llength [get_cells -filter "is_buffer == 1" *]]
set inverters [llength [get_cells -filter "is_inverter == 1" *]]
set ties [llength [get_cells -filter "ref_name =~ TIE*" *]]
set macros [llength [get_cells -filter "is_macro == 1" *]]
set slvt [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *]]
set counts [open $out/counts.rpt w]
puts $counts "cells [llength $cells]"
puts $counts "macros $macros"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "inverters $inverters"
puts $counts "logic [expr {[llength $cells] - $buffers - $ties}]"
puts $counts "registers [llength [get_cells -filter "is_macro == 0" [all_registers -cells]]]"
puts $counts "slvt_pct [format %.1f [expr {100.0 * $slvt / [llength $cells]}]]"
foreach clock [all_clocks] {
    set flops [get_cells -filter "is_macro == 0" [all_registers -clock $clock -cells]]
    puts $counts "registers_[get_name $clock] [llength $flops]"
}
close $counts
