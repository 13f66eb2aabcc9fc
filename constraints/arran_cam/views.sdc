# Constraints of the partition's timing views for the top

set clk_period 943
set timing_view 1
set here [file dirname [info script]]
source $here/clocks.sdc
source $here/ports.sdc
