# Memory BIST mode of the camera partition

set clk_period 943
set here [file dirname [info script]]
source $here/clocks.sdc

# BIST mode holds bist_mode high and the scan controls low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 1 [get_ports bist_mode]
set_case_analysis 0 [get_ports scan_en]

source $here/ports.sdc
