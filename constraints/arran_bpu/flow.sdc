# Placement, routing and synthesis constraints of the top
# The test controls stay free, so that shift paths are timed and get their hold repair. The
# npu_clk flops then also run on clk, which holds their own paths to the clk period.

set clk_period 943
set here [file dirname [info script]]
source $here/clocks.sdc
set scan_clocking 0
source $here/ports.sdc

# Test paths
# The scan ports and test_mode serve only the scan modes, where clk runs at the tester's
# 10 ns (shift.sdc, capture.sdc), and test_mode changes only on a TAP update, many tap_tck
# cycles before a shift starts. Timed at the functional period here, their fanout across
# the die took the repair that functional paths need. Their setup is bounded by 6 ns
# instead, the 10 ns period less the tester's 4 ns; hold stays as it is, so that shift
# paths keep their repair.
set_max_delay 6000 -from [get_ports {scan_en scan_in*}]
set_max_delay 6000 -to [get_ports scan_out*]
set_max_delay 6000 -through [get_pins u_test_mode_buf?u_cell/Y]
