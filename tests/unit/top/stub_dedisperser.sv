// Port-level stand-in for the dedisperser in the top's unit benches.
module dde_dedisperser #(
  parameter int TREE_LANES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0][1:0]  pwr_valid,
  input  logic [3:0][15:0] pwr_data,
  input  logic [3:0][1:0]  pwr_block,
  input  logic [3:0][2:0]  pwr_channel,
  input  logic [3:0][11:0] pwr_position,
  input  logic [3:0]       pwr_last,
  output logic [3:0]       frame_release,
  input  logic             frame_start,
  input  logic             frame_parity,
  input  logic             frame_filled,
  output logic             collector_idle,
  output logic             tree_busy,
  input  logic [3:0][39:0] chirp_offsets,
  output logic [63:0]      m_axis_tdata,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic             m_axis_tlast,
  output logic             m_axis_tuser
);

  assign frame_release  = '1;
  assign collector_idle = 1'b1;
  assign tree_busy      = 1'b0;
  assign m_axis_tdata   = '0;
  assign m_axis_tvalid  = 1'b0;
  assign m_axis_tlast   = 1'b0;
  assign m_axis_tuser   = 1'b0;

endmodule
