// Clock gate on the kit's ICG cell, opened by the local reset as well as the enable.
module dde_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,     // local reset, active high
  input  logic scan_en,
  output logic gclk
);

  // A gated register must see its synchronous reset, so reset opens the gate.
  logic open_gate;

  assign open_gate = enable | reset;

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
