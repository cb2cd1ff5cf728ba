# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source constraints/dde_partition.common.sdc

# MODE
# Shift holds the enable high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# PORTS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set shift_inputs [get_ports {rst_n smp_valid smp_index* smp_data* smp_commit chirp_valid chirp_bank* chirp_index* chirp_data* frame_start frame_release* cfg_* scan_in*}]
set shift_outputs [get_ports {smp_ready chirp_full* pwr_* frame_busy frame_held scan_out*}]
set_input_delay {*}$core_clock -max 4000 $shift_inputs
set_input_delay {*}$core_clock -min 0 $shift_inputs
set_output_delay {*}$core_clock -max 4000 $shift_outputs
set_output_delay {*}$core_clock -min 0 $shift_outputs
