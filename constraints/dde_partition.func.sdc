# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source constraints/dde_partition.common.sdc

# MODE
# Scan shift is timed as a mode of its own, so the enable is held low here.
set_case_analysis 0 [get_ports scan_en]
# The chain inputs reach only scan inputs, which function never selects, so they are held low.
set_case_analysis 0 [get_ports {scan_in[*]}]

# PORTS
# The partition's share of one clk period at its edge is 400 ps each way, and the top's
# 600 ps covers its own register, the spine wires to the corners and the repeaters on them.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {rst_n smp_valid smp_index* smp_data* smp_commit chirp_valid chirp_bank* chirp_index* chirp_data* frame_start frame_release* cfg_*}]
set core_outputs [get_ports {smp_ready chirp_full* pwr_* frame_busy frame_held scan_out*}]
set_input_delay {*}$core_clock -max 600 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 600 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
