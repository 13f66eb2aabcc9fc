# Placement, routing and synthesis constraints of the top
# The test controls stay free, so that shift paths are timed and get their hold repair. The
# npu_clk flops then also run on clk, which holds their own paths to the clk period.

set clk_period 943
set here [file dirname [info script]]
source $here/clocks.sdc
set scan_clocking 0
source $here/ports.sdc
