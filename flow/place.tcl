# Placement: timing-driven global placement, design repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]
read_db $level_dir/scan_swap.odb
read_sdc $::env(FLOW_SDC)

# Named buffers
# The mode constraints hold test_mode and bist_mode by case analysis on these buffers'
# outputs, so repair must neither remove nor rename them.
set_dont_touch [get_cells -quiet *_buf.u_cell]

# Wire values
# Clock nets are estimated on M5, where the tree will run; the platform's average clock
# value is nearly three times M5's resistance.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Global placement
global_placement -timing_driven -density $place_density

# Repair
estimate_parasitics -placement
repair_tie_fanout -separation 1.0 [get_lib_pins */TIELOx1_ASAP7_75t_*/L]
repair_tie_fanout -separation 1.0 [get_lib_pins */TIEHIx1_ASAP7_75t_*/H]
repair_design
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Checkpoint
write_db $level_dir/place.odb
write_def $level_dir/place.def
