# CONSTRAINTS
set sdc_func constraints/sprat_dde.func.sdc

# SYNTHESIS
# The partition is hardened on its own and stands here as its abstract. Its SRAMs are
# read too, since the front end resolves every module it is given.
set cell_flavours {LVT RVT SLVT}
set synthesis_flavours {LVT RVT}
set sram_macros {fakeram7_256x256 fakeram_256x64 fakeram7_256x32}
set synthesis_blackboxes {dde_partition}
# The routed partition's views, or its placed abstract where PARTITION_VIEWS names that
# folder (the test command places nothing at the top).
set partition_views build/dde_partition/views
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
}
set block_lefs [list $partition_views/dde_partition.lef]
set block_libs [list $partition_views/dde_partition_@.lib]
set clock_period 1000

# FLOORPLAN
# Partitions in the corners, south R0 and north MX, with their pins facing the spine.
# The channel between west and east partitions makes one partition and one channel a
# whole number of M7 strap periods, so every copy meets the same landings.
set aspect_ratio 1.6
set row_height 0.27
set landing_pitch 10.8
set widest_channel 12.0
set partitions {
  u_partition_0 south west
  u_partition_1 north west
  u_partition_2 south east
  u_partition_3 north east
}

# Collect RAMs west and tree RAMs east, as three facing pairs (MY then R0) with the
# tree datapath, read registers and macro hold buffers in the 25 um channels. The west
# units keep the spine's first 146 um.
set macro_row {
  collect0  {u_dedisperser\.g_collect\[0\]\.}
  collect1  {u_dedisperser\.g_collect\[1\]\.}
  collect2  {u_dedisperser\.g_collect\[2\]\.}
  collect3  {u_dedisperser\.g_collect\[3\]\.}
  tree0     {u_dedisperser\.g_tree\[0\]\.}
  tree1     {u_dedisperser\.g_tree\[1\]\.}
}
set macro_x 146.016
set pin_channel 25.008
set macro_halo 2.0

# The third of the M7 tracks kept for the chip's beam distribution: a 1.8 um blockage
# centred on every 5.4 um, halfway between the M7 straps.
set m7_reserved_width 1.8
set m7_reserved_pitch 5.4

# Pins on M4, as spans in fractions of the spine height from its south end.
set pin_layer M4
set west_pins {
  s_axis_    0.04 0.42
  clk        0.45 0.45
  rst_n      0.47 0.47
  reg_clk    0.49 0.49
  reg_rst_n  0.51 0.51
  reg_       0.54 0.84
  scan_      0.87 0.98
}
set east_pins {
  m_axis_    0.10 0.55
  scan_out   0.62 0.95
}

# PDN
# Spine cells get M1/M2 rails and M5/M6 straps as in the partitions. M7 straps run over
# the whole die at the partitions' landings (VDD at 2.7 + 10.8k um, VSS at 8.1 + 10.8k
# um). M8 and M9 form a mesh of 1.6 um straps over the whole die, M8 at 5.4 um a net and
# M9 at 2.88 um alternating. Supply comes from a 50 um VDD/VSS checkerboard of bumps, each
# on a 16 um pad of six M9 straps, which run on as far as the pads of the other net.
set strap_pitch 5.4
set m7_width 0.544
set landing_pitch 10.8
set landing_offset_vdd 2.7
set landing_cut_pitch {0.078 0.078}
set m8_width 1.6
set m8_pitch 5.4
set m8_offset_vdd 2.7
set bump_pitch 50.0
set pad_size 16.0
set pad_straps 6
set m9_width 1.6

# PLACEMENT
set place_density 0.60
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Chains by clock root, each at most 700 flops, stitched through bands of 5.4 um. The
# partitions' chains 0 to 31 pass through the partitions.
set scan_chains {clk {32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 48 49 50 51} reg_clk {47}}
set scan_band 5.4
set scan_enable_fanout 24
set scan_enable_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# CLOCK TREE
# As in the partition. Each partition's clock pin gets a branch from the clock port with
# a BUFx12f every 60 um, and the top's tree and the partitions are then balanced at the
# registers in steps of one BUFx4.
set partition_branch_buffer BUFx12f_ASAP7_75t_L
set partition_branch_step 60
set partition_delay_buffer BUFx4_ASAP7_75t_L
set partition_balance_step 10
# The clock port's own buffer, this far (um) inside the pin (flow/cts_partitions.tcl).
set clock_port_buffer BUFx12f_ASAP7_75t_L
set clock_port_buffer_inset 2
set clock_rc_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_leaf_buffer BUFx8_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 40
set sram_clock_lift 1
set gate_balance_step 10
set gate_balance_buffer BUFx4_ASAP7_75t_L
# The tree is built without the tree builder's insertion-delay padding, whose delay
# chains did not track between SS and FF. Its gated branches then come in up to 190 ps
# after the free-running registers, from the gate and its own branch, so a late gate is
# lifted one level up the tree a round.
set clock_tree_flags {-balance_levels -no_insertion_delay}
set gate_lift 1
# One level up the tree takes 30 to 60 ps off a gate's branch, so a gate is lifted only
# when it is later than that, or the groups swing round the median.
set gate_lift_step 25
set gate_lift_fanout 6
set gate_balance_window 40
set gate_balance_rounds 8
# The free-running registers' own leaf buffers each reach at most this span (um, width
# and height added): at 89 to 121 um they broke the 60 ps clock slew at TT.
set free_leaf_span 70
# Chain heads lie behind clock gates near their inputs, as in the partition.
set scan_input_delay_buffers {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set setup_margin 20
set hold_margin 10
# The scan hops between clock groups need more hold buffers than the resizer's default
# bound of a fifth of the instances: at 9,351 the tree stage stopped (RSZ-0060).
set hold_buffer_percent 40

# ROUTING
set route_signal_layers {M2 M7}
set route_adjustment 0.25
set route_setup_margin 10
set route_hold_margin 8
set eco_setup_margin 10
set eco_hold_margin 10
set eco_delay_buffer BUFx2_ASAP7_75t_L

# ECO
# The ECO works on the first routing, in both modes, and globally routes only the nets
# that it touches: a fresh global route of the whole top moved enough wires to undo its
# repairs.
set eco_hold_from 6_route
set eco_hold_modes {func shift}
# After the ECO's own routing one scan hop came 2.3 ps over the 0.32 ns slew limit at SS
# (top run 16), so the ECO mends slew with a margin of 20%.
set eco_slew_margin 20
# The kit's slew limit (ps), and the buffer that drives a long net's far loads.
set slew_limit 320
set eco_far_buffer BUFx4_ASAP7_75t_L
set eco_setup_guard 25
# The ECO's rounds buffer every hold endpoint under this margin (ps), over the routing
# stage's 10: after the ECO's own routing one endpoint that stood above 10 ps missed by
# 0.99 ps at FF, with no LVT or SLVT cell on its path (top run 18).
set eco_hold_margin 15
# After the ECO's routing: hold paths under this margin (ps) get RVT buffers, and a swap
# that leaves function setup under the guard (ps) is taken back. The top is timed on the
# partition's views, which the view check holds to 5 ps of its netlist: with a margin of
# 2 ps, top run 20 kept +1.4 ps on the views and -2.05 ps in flat timing, from a
# partition's pwr_data register.
set eco_vt_hold_margin 5
set eco_vt_setup_guard 5
# Three output-select registers sit at the near end of a 60 um leaf that also clocks the
# shifter, and arrive 74 ps after the mean at SS. They join the leaf of their neighbours.
set eco_clock_moves {
  {u_dedisperser.u_output.read_select\[3\]_reg} {u_dedisperser.u_output.read_select\[0\]_reg}
  {u_dedisperser.u_output.read_select\[4\]_reg} {u_dedisperser.u_output.read_select\[0\]_reg}
  {u_dedisperser.u_output.read_select\[5\]_reg} {u_dedisperser.u_output.read_select\[0\]_reg}
}

# FINAL
# The hold misses that the ECO's routing leaves are mended by threshold voltage in the
# ECO itself (eco_vt_hold_margin), so no cell is named here.
set hold_vt_swaps {}
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# VIEWS
# The top's supply pins are its M8 and M9 straps and bump pads (flow/views.tcl). Its
# timing views get checks and early tables from its own paths (flow/view_tables.tcl), as
# the partition's do.
set view_tables 1
# The partition's early views time the earliest paths through the partitions, such as
# the chains' last hops to scan_out.
set block_early_libs [list $partition_views/dde_partition_@_early.lib]
