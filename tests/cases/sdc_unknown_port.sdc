# Deliberately broken for flow/check.tcl: the partition's flow constraints and a budget on
# a port that the partition does not have

source constraints/arran_cam/flow.sdc
set_input_delay -clock clk -max 565.8 [get_ports pb_last]
