// Reset synchronizer: asserts and releases two clock edges after the pin.
module dde_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  // These two flops stay out of the scan chains.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= async_rst_n;
    second_stage <= first_stage;
  end

  assign sync_rst_n = second_stage;

endmodule
