# Setup and hold at the slow corner in one sign-off mode

source [file join [file dirname [info script]] setup.tcl]
set mode $::env(MODE)
set stage $::env(STAGE)
read_db $level_dir/$stage.odb
read_sdc $::env(MODE_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Paths
set report $level_dir/timing/$mode.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Summary
set summary [open $level_dir/timing/summary_$mode.rpt w]
puts $summary [format "%-8s %-12s setup_wns %8.1f ps  setup_tns %10.1f ps  hold_wns %8.1f ps" \
    $mode $stage [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
