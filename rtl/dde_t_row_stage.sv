// Row staging of one partition's powers, with a fill buffer and a held row.
module dde_t_row_stage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       beat_valid,
  input  logic [15:0]      beat_data,
  input  logic [1:0]       beat_block,
  input  logic [2:0]       beat_channel,
  input  logic [11:0]      beat_position,
  input  logic             beat_last,

  output logic             row_valid,
  output logic [47:0][7:0] row_data,
  output logic [1:0]       row_block,
  output logic [2:0]       row_channel,
  input  logic             row_clear,

  output logic             busy
);

  logic [47:0]      byte_load;
  logic [47:0]      byte_clock;
  logic [47:0][7:0] fill;
  logic             filling;
  logic             copy;
  logic [1:0]       last_block;
  logic [2:0]       last_channel;
  logic             row_clock;

  // FILL
  // Lane 0 carries kept indices 0 to 23 and lane 1 carries 24 to 47, so each byte has one source.
  always_comb begin
    for (int j = 0; j < 24; j++) begin
      byte_load[j] = beat_valid[0] & beat_position[5:0] == 6'(j);
    end
    for (int j = 24; j < 48; j++) begin
      byte_load[j] = beat_valid[1] & beat_position[11:6] == 6'(j);
    end
  end

  for (genvar j = 0; j < 48; j++) begin : g_byte
    dde_clock_gate u_byte_gate (
      .clk     (clk),
      .enable  (byte_load[j]),
      .reset   (~rst_n),
      .scan_en (scan_en),
      .gclk    (byte_clock[j])
    );

    logic [7:0] sample;

    always_ff @(posedge byte_clock[j]) begin
      if (j < 24)
        sample <= beat_data[7:0];
      else
        sample <= beat_data[15:8];
    end

    assign fill[j] = sample;
  end

  // COPY
  // The held row is copied the cycle after the last beat, while the next row's first beat lands in the fill.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling      <= 1'b0;
      copy         <= 1'b0;
      last_block   <= '0;
      last_channel <= '0;
    end else begin
      copy <= beat_last;
      if (beat_last) begin
        filling      <= 1'b0;
        last_block   <= beat_block;
        last_channel <= beat_channel;
      end else if (beat_valid != 2'b00) begin
        filling <= 1'b1;
      end
    end
  end

  dde_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (copy),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_data <= fill;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid   <= 1'b0;
      row_block   <= '0;
      row_channel <= '0;
    end else if (copy) begin
      row_valid   <= 1'b1;
      row_block   <= last_block;
      row_channel <= last_channel;
    end else if (row_clear) begin
      row_valid <= 1'b0;
    end
  end

  assign busy = filling | copy | row_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(copy && row_valid && !row_clear));
      assert (!(beat_valid[0] && beat_position[5:0] > 6'd23));
      assert (!(beat_valid[1] && (beat_position[11:6] < 6'd24 || beat_position[11:6] > 6'd47)));
    end
  end

endmodule
