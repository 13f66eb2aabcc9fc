# Deliberately broken for flow/check.tcl: the partition's flow constraints without the
# budgets of the result outputs

source constraints/arran_cam/flow.sdc
unset_output_delay -clock clk [get_ports {res_valid res_marker res_class* res_cell*}]
