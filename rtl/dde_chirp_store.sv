// Chirp store that pairs refill coefficients into the four chirp RAMs and keeps their full flags.
module dde_chirp_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // REFILL
  input  logic        refill_even,       // coefficient of an even index
  input  logic        refill_odd,        // coefficient of an odd index
  input  logic [1:0]  refill_bank,
  input  logic [7:0]  refill_address,    // index bits 8:1
  input  logic [31:0] refill_data,
  output logic [3:0]  full,

  // CHIRP PASS
  input  logic        read_valid,
  input  logic [1:0]  read_bank,
  input  logic [7:0]  read_address,
  input  logic [3:0]  pass_done,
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

  // PAIRING
  // An even coefficient waits here for the odd one that follows it, and the pair is
  // written as one word.
  logic        even_clock;
  logic [31:0] even_data;

  dde_clock_gate u_even_gate (
    .clk     (clk),
    .enable  (refill_even),
    .reset   (local_reset),
    .scan_en (scan_en),
    .gclk    (even_clock)
  );

  always_ff @(posedge even_clock) begin
    if (!rst_n) begin
      even_data <= 32'd0;
    end else begin
      even_data <= refill_data;
    end
  end

  // SHARED WRITE DATA
  logic        data_clock;
  logic [63:0] write_data;

  dde_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (refill_odd),
    .reset   (local_reset),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (!rst_n) begin
      write_data <= 64'd0;
    end else begin
      write_data <= {refill_data, even_data};
    end
  end

  // READ TRACKING
  // A bank's output is registered in the cycle after its read was at the pins.
  logic [3:0]  read_pending;
  logic [1:0]  data_bank;
  logic [63:0] ram_data [4];
  logic [63:0] bank_data [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_bank <= 2'd0;
    end else if (|read_pending) begin
      data_bank <= {read_pending[3] || read_pending[2], read_pending[3] || read_pending[1]};
    end
  end

  assign read_data = bank_data[data_bank];

  // CHIRP RAMS
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        read_request;
    logic        read_enable;
    logic        write_request;
    logic        access;
    logic        read_clock;
    logic        ce;
    logic        we;
    logic [7:0]  address;
    logic [7:0]  word_count;
    logic [63:0] data;

    assign read_request = read_valid && read_bank == bank;
    assign write_request = refill_odd && refill_bank == bank;
    assign access = read_request || write_request;

    // Word count and full flag
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_count <= 8'd0;
        full[bank] <= 1'b0;
      end else if (pass_done[bank]) begin
        full[bank] <= 1'b0;
      end else if (write_request) begin
        word_count <= word_count + 8'd1;
        if (word_count == 8'd255) begin
          full[bank] <= 1'b1;
        end
      end
    end

    // Pins
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce <= 1'b0;
        we <= 1'b0;
        read_pending[bank] <= 1'b0;
        address <= 8'd0;
      end else begin
        ce <= access;
        we <= write_request;
        read_pending[bank] <= ce && !we;
        if (write_request) begin
          address <= refill_address;
        end else if (read_request) begin
          address <= read_address;
        end
      end
    end

    dde_sram_256x64 u_ram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (address),
      .wdata (write_data),
      .rdata (ram_data[bank])
    );

    // Read data
    assign read_enable = read_pending[bank];

    dde_clock_gate u_read_gate (
      .clk     (clk),
      .enable  (read_enable),
      .reset   (local_reset),
      .scan_en (scan_en),
      .gclk    (read_clock)
    );

    always_ff @(posedge read_clock) begin
      if (!rst_n) begin
        data <= 64'd0;
      end else begin
        data <= ram_data[bank];
      end
    end

    assign bank_data[bank] = data;

    // A bank is read only while full and refilled only while not full.
    always_ff @(posedge clk) begin
      if (rst_n && checks_armed == 16'hA5C3) begin
`ifndef __ICARUS__
        assert (($past(checks_armed, 8) == 16'hA5C3) -> !(read_request && write_request));
        assert (($past(checks_armed, 8) == 16'hA5C3) -> !(write_request && full[bank]));
`else
        assert (!(read_request && write_request));
        assert (!(write_request && full[bank]));
`endif
      end
    end
  end

endmodule
