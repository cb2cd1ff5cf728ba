// Overlap buffer that takes the next block into the overlap RAM and gives it to the load pass.
module dde_overlap_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // BLOCK INPUT
  input  logic        write_valid,
  input  logic [7:0]  write_index,
  input  logic [63:0] write_data,
  input  logic        commit,
  output logic        held,

  // LOAD PASS
  input  logic        load_read,
  input  logic [7:0]  load_address,
  input  logic        load_done,
  output logic [63:0] read_data          // two cycles after the read
);

  // Checks wait for a reset to write this code, so that a random power-up state is not
  // judged; the register feeds only the assertions and synthesis removes it.
  logic [15:0] checks_armed;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 16'hA5C3;
  end

  // Each check also needs the code to have stood eight cycles earlier. A reset pipeline that
  // powers up in a random state can pulse the local reset low in its first cycles, before
  // the pin's reset arrives and while the state upstream is still random. Icarus reads no
  // $past; its runs start from unknown states, which leave the code unknown until a reset
  // writes it, so its copy of each check has the code alone.

  logic local_reset;

  assign local_reset = !rst_n;

  // BLOCK STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (commit) begin
      held <= 1'b1;
    end else if (load_done) begin
      held <= 1'b0;
    end
  end

  // RAM PINS
  logic        access;
  logic        data_clock;
  logic        ce;
  logic        we;
  logic [7:0]  address;
  logic [63:0] pin_data;

  assign access = write_valid || load_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce <= 1'b0;
      we <= 1'b0;
      address <= 8'd0;
    end else begin
      ce <= access;
      we <= write_valid;
      if (write_valid) begin
        address <= write_index;
      end else if (load_read) begin
        address <= load_address;
      end
    end
  end

  dde_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (write_valid),
    .reset   (local_reset),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (!rst_n) begin
      pin_data <= 64'd0;
    end else begin
      pin_data <= write_data;
    end
  end

  logic [63:0] ram_data;

  dde_sram_256x64 u_ram (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (address),
    .wdata (pin_data),
    .rdata (ram_data)
  );

  // READ DATA
  logic read_pending;
  logic read_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= ce && !we;
    end
  end

  dde_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_pending),
    .reset   (local_reset),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!rst_n) begin
      read_data <= 64'd0;
    end else begin
      read_data <= ram_data;
    end
  end

  // The top writes only while no block is held, so no load pass can meet a write.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed == 16'hA5C3) begin
`ifndef __ICARUS__
      assert (($past(checks_armed, 8) == 16'hA5C3) -> !(write_valid && load_read));
      assert (($past(checks_armed, 8) == 16'hA5C3) -> !(write_valid && held));
`else
      assert (!(write_valid && load_read));
      assert (!(write_valid && held));
`endif
    end
  end

endmodule
