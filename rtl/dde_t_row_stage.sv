// Row staging of one partition's powers, with a fill buffer and a held row.
module dde_t_row_stage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             beat_any,        // registered OR of beat_valid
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

  logic [47:0]      byte_load;
  logic [47:0][7:0] fill;
  logic [47:0][7:0] fill_next;
  logic             filling;
  logic             fill_clock;
  logic             row_clock;

  // FILL
  // Lane 0 carries kept indices 0 to 23 and lane 1 carries 24 to 47, so each byte has one source.
  always_comb begin
    for (int j = 0; j < 24; j++) begin
      byte_load[j] = beat_valid[0] & beat_position[4:0] == 5'(j);
    end
    for (int j = 24; j < 48; j++) begin
      byte_load[j] = beat_valid[1] & beat_position[11:6] == 6'(j);
    end
  end

  always_comb begin
    for (int j = 0; j < 24; j++) begin
      fill_next[j] = byte_load[j] ? beat_data[7:0] : fill[j];
    end
    for (int j = 24; j < 48; j++) begin
      fill_next[j] = byte_load[j] ? beat_data[15:8] : fill[j];
    end
  end

  dde_clock_gate u_fill_gate (
    .clk     (clk),
    .enable  (beat_any),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill <= fill_next;
  end

  // HELD ROW
  // The held row takes the fill with the last beat merged in, so the next row's first beat can land in the fill
  // in the following cycle.
  dde_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (beat_last),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_data <= fill_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling     <= 1'b0;
      row_valid   <= 1'b0;
      row_block   <= '0;
      row_channel <= '0;
    end else begin
      if (beat_last)
        filling <= 1'b0;
      else if (beat_valid != 2'b00)
        filling <= 1'b1;

      if (beat_last) begin
        row_valid   <= 1'b1;
        row_block   <= beat_block;
        row_channel <= beat_channel;
      end else if (row_clear) begin
        row_valid <= 1'b0;
      end
    end
  end

  assign busy = filling | row_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed == 16'hA5C3) begin
      assert (checks_settled -> !(beat_last && row_valid && !row_clear));
      assert (checks_settled -> beat_any == (beat_valid != 2'b00));
      assert (checks_settled -> !(beat_valid[0] && beat_position[5:0] > 6'd23));
      assert (checks_settled -> !(beat_valid[1] && (beat_position[11:6] < 6'd24 || beat_position[11:6] > 6'd47)));
    end
  end

endmodule
