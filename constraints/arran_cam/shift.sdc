# Scan shift mode of the camera partition

set clk_period 10000
set here [file dirname [info script]]
source $here/clocks.sdc

# Scan shift holds test mode and scan enable high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports bist_mode]
set_case_analysis 1 [get_ports scan_en]

source $here/ports.sdc
