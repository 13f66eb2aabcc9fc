# Clocks of the top, in ps

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name npu_clk -period 1250 [get_ports npu_clk]
create_clock -name tap_tck -period 20000 [get_ports tap_tck]

set_clock_uncertainty -setup 28 [get_clocks {clk tap_tck}]
set_clock_uncertainty -setup 35 [get_clocks npu_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk npu_clk tap_tck}]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The histogram SRAMs have only a typical view, whose figures are estimates, so they take
# twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Crossings between npu_clk and clk
# The map FIFO's Gray pointers and the flush handshake cross through two-flop synchronizers,
# and its storage is read only once the write pointer that covers it has crossed. The bound
# of one clk period keeps the skew between pointer bits under one cycle of either clock.
set_max_delay -ignore_clock_latency -from [get_clocks npu_clk] -to [get_clocks clk] 943
set_false_path -hold -from [get_clocks npu_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks npu_clk] 943
set_false_path -hold -from [get_clocks clk] -to [get_clocks npu_clk]

# Crossings between tap_tck and clk
# The mode register reaches clk through the bist_mode synchronizer and as the static
# test_mode, and the BIST results are captured only after the done flag has crossed into
# tap_tck through its synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks clk] 943
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tap_tck] 943
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]
