// Configuration, status and error registers on the core clock.
module dde_reg_file (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             access_valid,   // one cycle per transfer
  input  logic             access_write,
  input  logic [13:0]      access_word,    // byte address bits 15:2
  input  logic [31:0]      access_wdata,
  output logic [31:0]      access_rdata,   // from the cycle after a read

  input  logic             error_wrong_channel,
  input  logic             error_early_last,
  input  logic             error_late_last,
  input  logic             discarded,      // a segment dropped while waiting for channel 0
  input  logic             status_busy,    // a frame or a refill is running
  input  logic             status_waiting,
  input  logic             status_tree,
  input  logic [3:0]       dm_copied,      // the chirp generator copies DM block k

  output logic             run,
  output logic [4:0]       det_shift,
  output logic [7:0][31:0] chan_c2,
  output logic [7:0][31:0] chan_c3,
  output logic [3:0][31:0] dm_const,
  output logic [3:0][39:0] dm_offsets      // committed with the constant
);

  localparam logic [31:0] ID_VALUE = 32'h5D0E_0100;
  localparam logic [4:0]  OFFSET_LIMIT = 5'd17;

  // DECODE
  logic        word_id;
  logic        word_control;
  logic        word_status;
  logic        word_error;
  logic        word_det_shift;
  logic        word_discards;
  logic        word_c2;
  logic        word_c3;
  logic        word_dm;
  logic        word_offset;
  logic [2:0]  channel_select;
  logic [1:0]  block_select;
  logic        offset_high;

  assign word_id        = (access_word == 14'd0);
  assign word_control   = (access_word == 14'd1);
  assign word_status    = (access_word == 14'd2);
  assign word_error     = (access_word == 14'd3);
  assign word_det_shift = (access_word == 14'd4);
  assign word_discards  = (access_word == 14'd5);
  assign word_c2        = (access_word[13:3] == 11'd1);
  assign word_c3        = (access_word[13:3] == 11'd2);
  assign word_dm        = (access_word[13:2] == 12'd6);
  assign word_offset    = (access_word[13:3] == 11'd4);
  assign channel_select = access_word[2:0];
  assign block_select   = word_dm ? access_word[1:0] : access_word[2:1];
  assign offset_high    = access_word[0];

  logic write_strobe;
  logic static_word;
  logic static_blocked;
  logic config_write;

  assign write_strobe   = access_valid & access_write;
  assign static_word    = word_det_shift | word_c2 | word_c3;
  assign static_blocked = write_strobe & static_word & (run | status_busy);
  assign config_write   = write_strobe & ~static_blocked;

  // OFFSET CLAMP
  logic [3:0][4:0] offset_fields;

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      if (access_wdata[5 * field +: 5] > OFFSET_LIMIT)
        offset_fields[field] = OFFSET_LIMIT;
      else
        offset_fields[field] = access_wdata[5 * field +: 5];
    end
  end

  // CONFIGURATION REGISTERS
  // Each register sits behind its own clock gate. A gate's enable must come straight
  // from a flop, so the decoded write is registered here and the register takes the
  // data one cycle after the access, while the port still holds access_wdata.
  logic       control_write;
  logic [7:0] c2_write;
  logic [7:0] c3_write;
  logic [3:0] dm_write;
  logic [3:0] low_write;
  logic [3:0] high_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_write <= 1'b0;
      c2_write      <= '0;
      c3_write      <= '0;
      dm_write      <= '0;
      low_write     <= '0;
      high_write    <= '0;
    end else begin
      control_write <= config_write & (word_control | word_det_shift);
      for (int c = 0; c < 8; c++) begin
        c2_write[c] <= config_write & word_c2 & (channel_select == 3'(c));
        c3_write[c] <= config_write & word_c3 & (channel_select == 3'(c));
      end
      for (int k = 0; k < 4; k++) begin
        dm_write[k]   <= config_write & word_dm & (block_select == 2'(k));
        low_write[k]  <= config_write & word_offset & ~offset_high & (block_select == 2'(k));
        high_write[k] <= config_write & word_offset & offset_high & (block_select == 2'(k));
      end
    end
  end

  logic control_clk;

  dde_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (control_write),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      run       <= 1'b0;
      det_shift <= '0;
    end else begin
      if (word_control)
        run <= access_wdata[0];
      if (word_det_shift)
        det_shift <= access_wdata[4:0];
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_channel
    logic        c2_clk;
    logic        c3_clk;
    logic [31:0] c2_value;
    logic [31:0] c3_value;

    dde_clock_gate u_c2_gate (
      .clk     (clk),
      .enable  (c2_write[c]),
      .reset   (~rst_n),
      .scan_en (scan_en),
      .gclk    (c2_clk)
    );

    dde_clock_gate u_c3_gate (
      .clk     (clk),
      .enable  (c3_write[c]),
      .reset   (~rst_n),
      .scan_en (scan_en),
      .gclk    (c3_clk)
    );

    always_ff @(posedge c2_clk) begin
      if (!rst_n)
        c2_value <= '0;
      else
        c2_value <= access_wdata;
    end

    always_ff @(posedge c3_clk) begin
      if (!rst_n)
        c3_value <= '0;
      else
        c3_value <= access_wdata;
    end

    assign chan_c2[c] = c2_value;
    assign chan_c3[c] = c3_value;
  end

  logic [3:0][19:0] staged_low;
  logic [3:0][19:0] staged_high;

  for (genvar k = 0; k < 4; k++) begin : g_block
    logic        dm_clk;
    logic        low_clk;
    logic        high_clk;
    logic [31:0] dm_value;
    logic [39:0] offsets_value;
    logic [19:0] low_value;
    logic [19:0] high_value;

    dde_clock_gate u_dm_gate (
      .clk     (clk),
      .enable  (dm_write[k]),
      .reset   (~rst_n),
      .scan_en (scan_en),
      .gclk    (dm_clk)
    );

    dde_clock_gate u_low_gate (
      .clk     (clk),
      .enable  (low_write[k]),
      .reset   (~rst_n),
      .scan_en (scan_en),
      .gclk    (low_clk)
    );

    dde_clock_gate u_high_gate (
      .clk     (clk),
      .enable  (high_write[k]),
      .reset   (~rst_n),
      .scan_en (scan_en),
      .gclk    (high_clk)
    );

    always_ff @(posedge dm_clk) begin
      if (!rst_n) begin
        dm_value      <= '0;
        offsets_value <= '0;
      end else begin
        dm_value      <= access_wdata;
        offsets_value <= {high_value, low_value};
      end
    end

    always_ff @(posedge low_clk) begin
      if (!rst_n)
        low_value <= '0;
      else
        low_value <= offset_fields;
    end

    always_ff @(posedge high_clk) begin
      if (!rst_n)
        high_value <= '0;
      else
        high_value <= offset_fields;
    end

    assign dm_const[k]    = dm_value;
    assign dm_offsets[k]  = offsets_value;
    assign staged_low[k]  = low_value;
    assign staged_high[k] = high_value;
  end

  // ERROR REGISTER
  // A write clears the register first, so an error in the same cycle is kept alone.
  logic        error_clear;
  logic        error_event;
  logic [15:0] count_base;
  logic [3:0]  flags_base;
  logic [15:0] error_count;
  logic [3:0]  error_flags;

  assign error_clear = write_strobe & word_error;
  assign error_event = error_wrong_channel | error_early_last | error_late_last;
  assign count_base  = error_clear ? 16'd0 : error_count;
  assign flags_base  = error_clear ? 4'd0 : error_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count <= '0;
      error_flags <= '0;
    end else begin
      if (error_event & (count_base != 16'hFFFF))
        error_count <= count_base + 16'd1;
      else
        error_count <= count_base;

      error_flags[0] <= flags_base[0] | error_wrong_channel;
      error_flags[1] <= flags_base[1] | error_early_last;
      error_flags[2] <= flags_base[2] | error_late_last;
      error_flags[3] <= flags_base[3] | static_blocked;
    end
  end

  // DISCARDS
  logic [15:0] discard_base;
  logic [15:0] discard_count;

  assign discard_base = (write_strobe & word_discards) ? 16'd0 : discard_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      discard_count <= '0;
    else if (discarded & (discard_base != 16'hFFFF))
      discard_count <= discard_base + 16'd1;
    else
      discard_count <= discard_base;
  end

  // SETTINGS NOT YET COPIED
  // A write that lands in the cycle of the copy is not in the copy, so it stays pending.
  logic [3:0] dm_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dm_pending <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (dm_write[k])
          dm_pending[k] <= 1'b1;
        else if (dm_copied[k])
          dm_pending[k] <= 1'b0;
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;
  logic [31:0] offset_word;

  assign offset_word = {12'd0, offset_high ? staged_high[block_select] : staged_low[block_select]};

  always_comb begin
    read_value = 32'd0;
    if (word_id)
      read_value = ID_VALUE;
    if (word_control)
      read_value = {31'd0, run};
    if (word_status)
      read_value = {24'd0, dm_pending, status_tree, status_waiting, status_busy, run};
    if (word_error)
      read_value = {12'd0, error_flags, error_count};
    if (word_det_shift)
      read_value = {27'd0, det_shift};
    if (word_discards)
      read_value = {16'd0, discard_count};
    if (word_c2)
      read_value = chan_c2[channel_select];
    if (word_c3)
      read_value = chan_c3[channel_select];
    if (word_dm)
      read_value = dm_const[block_select];
    if (word_offset)
      read_value = offset_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      access_rdata <= '0;
    else if (access_valid & ~access_write)
      access_rdata <= read_value;
  end

endmodule
