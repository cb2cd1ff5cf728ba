// Single-port 256x64 SRAM behind the kit macro fakeram_256x64.
module dde_sram_256x64 (
  input  logic          clk,
  input  logic          ce,      // access this cycle
  input  logic          we,      // write when ce is also 1
  input  logic [7:0]    addr,
  input  logic [64-1:0]  wdata,
  output logic [64-1:0]  rdata    // registered in the macro, valid the cycle after a read
);

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
