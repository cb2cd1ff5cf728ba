// Collect RAM with its request and read registers, placed beside the macro.
module dde_t_collect_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // TREE FIRST PASS
  input  logic         tree_owner,        // the tree holds the RAM for its first pass
  input  logic         tree_read,
  input  logic [7:0]   tree_address,

  // COLLECTOR
  input  logic         collect_request,
  input  logic         collect_write,
  input  logic [7:0]   collect_address,
  input  logic [255:0] collect_data,      // the cycle after the request

  output logic [255:0] read_data
);

  // Checks wait for a reset to write this code, so that a random power-up state is not
  // judged; the register feeds only the assertions and synthesis removes it.
  logic [15:0] checks_armed;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 16'hA5C3;
  end

  // The code must also have stood eight cycles earlier. A reset pipeline that powers up in
  // a random state can pulse the local reset low in its first cycles, before the pin's reset
  // arrives and while the state upstream is still random.
  let checks_settled = $past(checks_armed, 8) == 16'hA5C3;

  logic         access;
  logic         write;
  logic [7:0]   address;
  logic         read_done;
  logic [255:0] macro_data;
  logic         read_clock;

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access    <= 1'b0;
      write     <= 1'b0;
      read_done <= 1'b0;
    end else begin
      access    <= tree_read | collect_request;
      write     <= collect_request & collect_write;
      read_done <= access & ~write;
    end
  end

  // The address follows whoever holds the RAM, which keeps the read grant out of the address path.
  always_ff @(posedge clk) begin
    if (tree_owner)
      address <= tree_address;
    else
      address <= collect_address;
  end

  // MACRO
  dde_sram_256x256 u_sram (
    .clk   (clk),
    .ce    (access),
    .we    (write),
    .addr  (address),
    .wdata (collect_data),
    .rdata (macro_data)
  );

  // READ REGISTER
  dde_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_done),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= macro_data;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed == 16'hA5C3) begin
      assert (checks_settled -> !(tree_read && collect_request));
      assert (checks_settled -> !(tree_read && !tree_owner));
      assert (checks_settled -> !(collect_request && tree_owner));
    end
  end

endmodule
