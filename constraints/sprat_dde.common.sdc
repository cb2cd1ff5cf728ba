# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The kit's SRAMs come with a typical view only, so they carry a 10% derate each way,
# those inside the partitions too, which flat timing reads.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeram7_256x32}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# CROSSINGS BETWEEN CLK AND REG_CLK
# The clocks are asynchronous. Request and acknowledge pass two-flop synchronizers and the
# data is held stable while it is sampled, so a crossing needs only a one-period bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The first stage resamples whatever arrives, so a crossing has no hold check.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The same bound in the other direction, for acknowledge and read data.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The same in the other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESETS
# rst_n and reg_rst_n are asynchronous at the pins and feed only reset synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# A synchronizer's first stage takes the reset at any phase, so there is no hold check.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
