# Top ports, arranged by interface

# Drive and load
# The timing views leave the inputs undriven, since a timing model adds a driver's delay to
# every arc of its input.
if {![info exists timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Budgets
# In scan shift and capture the npu_clk flops run on clk, and every port but the TAP's is timed
# against clk with 40% of the period outside, the tester's 4 ns of the 10 ns clock. The scan
# ports keep that share in every mode.
set scan_budget [expr {0.4 * $clk_period}]
if {$scan_clocking} {
    set point_budget $scan_budget
    set readout_budget $scan_budget
    set map_budget $scan_budget
    set map_clock $core
} else {
    set point_budget 470
    set readout_budget 425
    set map_budget 560
    set map_clock [at_mean_arrival npu_clk]
}

# Point stream
set_input_delay {*}$core -max $point_budget [get_ports {pt_tdata* pt_tvalid}]
set_input_delay {*}$core -min 0 [get_ports {pt_tdata* pt_tvalid}]
set_output_delay {*}$core -max $point_budget [get_ports pt_tready]
set_output_delay {*}$core -min 0 [get_ports pt_tready]

# Histogram readout
set_output_delay {*}$core -max $readout_budget [get_ports {hist_tdata* hist_tvalid hist_tlast}]
set_output_delay {*}$core -min 0 [get_ports {hist_tdata* hist_tvalid hist_tlast}]
set_input_delay {*}$core -max $readout_budget [get_ports hist_tready]
set_input_delay {*}$core -min 0 [get_ports hist_tready]

# Segmentation map
set_input_delay {*}$map_clock -max $map_budget [get_ports {seg_tdata* seg_tvalid seg_tlast seg_tdest*}]
set_input_delay {*}$map_clock -min 0 [get_ports {seg_tdata* seg_tvalid seg_tlast seg_tdest*}]
set_output_delay {*}$map_clock -max $map_budget [get_ports seg_tready]
set_output_delay {*}$map_clock -min 0 [get_ports seg_tready]

# Test access port
set tck [at_mean_arrival tap_tck]
set_input_delay {*}$tck -max 8000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tck -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tck -max 8000 [get_ports tap_tdo]
set_output_delay {*}$tck -min 0 [get_ports tap_tdo]

# Scan
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Asynchronous resets
# Each reset is asserted without a clock and enters through synchronizers, or clears the TAP
# asynchronously. rst_n also masks pt_tready and hist_tvalid at once. We bound every path
# from the three reset pins by one clk period and leave hold out.
set_max_delay -from [get_ports {rst_n npu_rst_n tap_trst_n}] 943
set_false_path -hold -from [get_ports {rst_n npu_rst_n tap_trst_n}]
