# CONSTRAINTS
set sdc_func constraints/dde_partition.func.sdc

# SYNTHESIS
set cell_flavours {LVT RVT SLVT}
set synthesis_flavours {LVT RVT}
set sram_macros {fakeram_256x64 fakeram7_256x32}
set synthesis_blackboxes {}
set block_lefs {}
set block_libs {}
set clock_period 1000

# FLOORPLAN
# The width is fixed by the top: a partition and the 6.048 um channel make 226.8 um, a
# whole number of 10.8 um M7 strap periods. The die keeps its 1.6:1 shape, so a wider
# and flatter partition gives a taller spine: at this width the strips above and below
# the 84 um SRAMs are 23 um each, where 12 um overflowed in global routing. The height
# follows the netlist so that cells, taps and macros fill 52% of the core once placed,
# with placement_growth for the buffers and resizing that placement adds.
set die_width 220.752
set core_margin_x 1.08
set core_margin_y 0.54
set target_utilization 0.52
set placement_growth 1.00
set row_height 0.27

# Macros along the south edge, west to east, in facing pairs (MY then R0) that share a
# pin channel. The overlap RAM sits under the smp_ pins and the chirp RAMs under the
# chirp_ pins. The transform banks take the middle of the row, under the butterfly
# engine, which reads two of them and writes two every cycle, and the spectrum RAM
# closes the row.
set macro_row {
  overlap   {u_overlap_buffer\.u_ram\.}
  chirp0    {u_chirp_store\.g_bank\[0\]\.}
  chirp1    {u_chirp_store\.g_bank\[1\]\.}
  chirp2    {u_chirp_store\.g_bank\[2\]\.}
  chirp3    {u_chirp_store\.g_bank\[3\]\.}
  bank0     {u_butterfly_engine\.g_bank\[0\]\.}
  bank1     {u_butterfly_engine\.g_bank\[1\]\.}
  bank2     {u_butterfly_engine\.g_bank\[2\]\.}
  bank3     {u_butterfly_engine\.g_bank\[3\]\.}
  spectrum  {u_butterfly_engine\.u_spectrum_ram\.}
}
set macro_y 0.576
set pin_channel 9.72
set macro_halo 2.0

# Pins on M5 along the north edge, as spans in fractions of the die width. The chirp_
# span is centred over the four chirp RAMs (27.5 to 104.1 um), and the smp_ span over
# the overlap RAM and its neighbour.
set pin_layer M5
set pin_spans {
  smp_     0.02 0.17
  chirp_   0.19 0.41
  clk      0.505 0.505
  rst_n    0.52 0.52
  pwr_     0.55 0.74
  frame_   0.76 0.80
  cfg_     0.82 0.85
  scan_    0.87 0.97
}

# PDN
# Each net has straps on M5 and M6 every 5.4 um. The top's M7 straps land on the M6
# straps at x = 2.7 + 10.8k um (VDD) and 8.1 + 10.8k um (VSS) in partition coordinates.
set strap_pitch 5.4
set landing_pitch 10.8
set landing_offset_vdd 2.7
set landing_offset_vss 8.1

# PLACEMENT
set place_density 0.62
set signal_layers {M2 M6}
set clock_layers {M4 M6}

# Chains by clock root, each at most 700 flops, stitched through bands of 5.4 um.
set scan_chains {clk {0 1 2 3 4 5 6 7}}
set scan_band 5.4
set scan_enable_fanout 24
set scan_enable_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# ABSTRACT
set abstract_sdc constraints/dde_partition.func.sdc

# CLOCK TREE
# The tree is timed with M5 wire (19 ohm/um) in place of the platform's 51 ohm/um
# average, and built from LVT buffers with a BUFx12f root.
set clock_rc_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_leaf_buffer BUFx8_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 40
set sram_clock_lift 1
set gate_balance_step 10
set gate_balance_buffer BUFx2_ASAP7_75t_L
# Two RVT buffers after each scan input's port buffer: sign-off's shift mode read the
# chain heads behind the detector's gate 8.7 ps short of hold at TT.
set scan_input_delay_buffers {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set setup_margin 20
set hold_margin 10

# ROUTING
set route_signal_layers {M2 M6}
set route_adjustment 0.2
set route_setup_margin 10
set route_hold_margin 8
set eco_setup_margin 10
set eco_hold_margin 10
set eco_delay_buffer BUFx2_ASAP7_75t_L

# FINAL
# Launching flops of scan hops that sign-off found short of hold at FF.
set hold_vt_swaps {u_detector.d2_power[0][47]_reg pwr_position[10]_reg}
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# VIEWS
# The top reaches the M6 straps only where its M7 straps cross them (see PDN). The
# abstract's supply pins are those crossings, each 1.08 um wide, which covers the top's
# 0.544 um M7 strap, and the rest of every strap stays under the M6 obstruction.
set landing_pin_width 1.08
# The timing views get checks and early tables from the partition's own paths
# (flow/view_tables.tcl), which write_timing_model leaves 27.9 ps off at SS.
set view_tables 1
