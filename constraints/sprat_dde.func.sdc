# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

source constraints/sprat_dde.common.sdc

# MODE
# Scan shift is timed as a mode of its own, so the enable is held low here.
set_case_analysis 0 [get_ports scan_en]
# The chain inputs reach only scan inputs, which function never selects, so they are held low.
set_case_analysis 0 [get_ports {scan_in[*]}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# SAMPLE INPUT
set_input_delay {*}$core_clock -max 450 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}]
set_input_delay {*}$core_clock -min 0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}]
set_output_delay {*}$core_clock -max 500 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# OUTPUT
set_input_delay {*}$core_clock -max 450 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_clock -max 500 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_output_delay {*}$core_clock -min 0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]

# REGISTER PORT
set_input_delay {*}$register_clock -max 4000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_clock -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register_clock -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_clock -min 0 [get_ports {reg_ack reg_rdata*}]

# SCAN OUTPUTS
# Chains 0 to 46 and 48 to 51 end on clk flops and chain 47 on reg_clk flops. Each
# chain output keeps the delays of the other outputs of its clock, so that its hold is
# checked as at every clocked port.
set core_scan_out {}
for {set chain 0} {$chain < 52} {incr chain} {
  if {$chain != 47} {
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
  }
}
set_output_delay {*}$core_clock -max 500 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_output_delay {*}$register_clock -max 4000 [get_ports {scan_out[47]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[47]}]
# A chain output is read only while the chains are shifted out at 100 MHz. Its only
# driver is the last flop of its chain through buffers, so shift mode times this same
# path against its 4 ns, and function gives it no setup budget.
set_false_path -setup -to [get_ports {scan_out[*]}]
