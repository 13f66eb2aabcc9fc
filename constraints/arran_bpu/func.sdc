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
