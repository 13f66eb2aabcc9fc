# Scan shift mode of the top

set clk_period 10000
set here [file dirname [info script]]
source $here/clocks.sdc

# Scan shift holds test mode and scan enable high, which also puts the npu_clk flops on clk
set_case_analysis 1 [get_pins u_test_mode_buf?u_cell/Y]
set_case_analysis 0 [get_pins *u_bist_mode_buf?u_cell/Y]
set_case_analysis 1 [get_ports scan_en]

# The tester holds rst_n and npu_rst_n high in scan and loads the synchronized resets
# through the chains, so neither reset pin moves in this mode.
set_case_analysis 1 [get_ports {rst_n npu_rst_n}]

set scan_clocking 1
source $here/ports.sdc
