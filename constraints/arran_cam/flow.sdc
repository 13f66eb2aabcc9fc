# Placement, routing and synthesis constraints of the camera partition
# The test controls stay free, so that shift paths are timed and get their hold repair.

set clk_period 943
set here [file dirname [info script]]
source $here/clocks.sdc
source $here/ports.sdc
