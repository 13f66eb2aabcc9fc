# Functional mode of the top

set clk_period 943
set here [file dirname [info script]]
source $here/clocks.sdc

# Functional mode holds test mode, BIST mode and scan enable low
set_case_analysis 0 [get_pins u_test_mode_buf?u_cell/Y]
set_case_analysis 0 [get_pins *u_bist_mode_buf?u_cell/Y]
set_case_analysis 0 [get_ports scan_en]

set scan_clocking 0
source $here/ports.sdc

# Scan inputs
# The partition's timing view keeps the setup of its first scan flops at scan_in, and the
# timer keeps the SI setup of the top's own first scan flops, because neither follows
# scan_en through the flop. This mode holds scan_en at 0, so those flops take D, and the
# equivalence checks of both levels' stitched netlists with scan_en at 0 prove that
# scan_in then reaches no register. Into npu_clk flops the path is a crossing, which keeps
# a bound, loose enough for the wire from the west pins to the map queue at the east edge.
set_false_path -from [get_ports scan_in*] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks npu_clk] 2000
set_false_path -hold -from [get_ports scan_in*] -to [get_clocks npu_clk]
