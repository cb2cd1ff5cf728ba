// Detector that turns the last inverse pass into 8-bit powers of the kept fine samples.
module dde_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [4:0]  shift,

  // LAST INVERSE PASS
  input  logic        in_valid,
  input  logic [31:0] in_lane0,          // fine sample n
  input  logic [31:0] in_lane1,          // fine sample n + 32
  input  logic [7:0]  in_address,        // fine channel in 7:5, n bit-reversed in 4:0
  input  logic [1:0]  in_block,

  // POWERS
  output logic        busy,
  output logic [1:0]  power_valid,
  output logic [15:0] power_data,
  output logic [1:0]  power_block,
  output logic [2:0]  power_channel,
  output logic [11:0] power_position,
  output logic        power_last
);

  logic local_reset;
  logic d1_valid;
  logic d2_valid;
  logic d1_clock;
  logic d2_clock;
  logic d3_clock;

  assign local_reset = !rst_n;

  dde_clock_gate u_d1_gate (
    .clk     (clk),
    .enable  (in_valid),
    .reset   (local_reset),
    .scan_en (scan_en),
    .gclk    (d1_clock)
  );

  dde_clock_gate u_d2_gate (
    .clk     (clk),
    .enable  (d1_valid),
    .reset   (local_reset),
    .scan_en (scan_en),
    .gclk    (d2_clock)
  );

  dde_clock_gate u_d3_gate (
    .clk     (clk),
    .enable  (d2_valid),
    .reset   (local_reset),
    .scan_en (scan_en),
    .gclk    (d3_clock)
  );

  // SQUARES IN CARRY-SAVE FORM
  logic signed [15:0] component [4];        // I0, Q0, I1, Q1
  logic [31:0]        square_sum [4];
  logic [31:0]        square_carry [4];

  assign component[0] = in_lane0[15:0];
  assign component[1] = in_lane0[31:16];
  assign component[2] = in_lane1[15:0];
  assign component[3] = in_lane1[31:16];

  for (genvar part = 0; part < 4; part++) begin : g_square
    dde_p_carry_save_multiplier #(.A_WIDTH(16), .P_WIDTH(32)) u_square (
      .a      (component[part]),
      .b      (component[part]),
      .negate (1'b0),
      .sum    (square_sum[part]),
      .carry  (square_carry[part])
    );
  end

  // STAGE D1
  logic [31:0] d1_square_sum [4];
  logic [31:0] d1_square_carry [4];
  logic [4:0]  d1_sample;
  logic [2:0]  d1_channel;
  logic [1:0]  d1_block;

  always_ff @(posedge d1_clock) begin
    if (!rst_n) begin
      for (int part = 0; part < 4; part++) begin
        d1_square_sum[part] <= 32'd0;
        d1_square_carry[part] <= 32'd0;
      end
      d1_sample <= 5'd0;
      d1_channel <= 3'd0;
      d1_block <= 2'd0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        d1_square_sum[part] <= square_sum[part];
        d1_square_carry[part] <= square_carry[part];
      end
      d1_sample <= {in_address[0], in_address[1], in_address[2], in_address[3], in_address[4]};
      d1_channel <= in_address[7:5];
      d1_block <= in_block;
    end
  end

  // Sum of squares
  // P reaches 2^31 when both parts are -32768, so it is kept as 32 unsigned bits.
  logic [31:0] power_sum [2];

  function automatic logic [31:0] carries(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  for (genvar lane = 0; lane < 2; lane++) begin : g_sum
    logic [31:0] first_sum;
    logic [31:0] first_carry;
    logic [31:0] second_sum;
    logic [31:0] second_carry;

    assign first_sum = d1_square_sum[2 * lane] ^ d1_square_carry[2 * lane] ^ d1_square_sum[2 * lane + 1];
    assign first_carry = carries(d1_square_sum[2 * lane], d1_square_carry[2 * lane], d1_square_sum[2 * lane + 1]);
    assign second_sum = first_sum ^ first_carry ^ d1_square_carry[2 * lane + 1];
    assign second_carry = carries(first_sum, first_carry, d1_square_carry[2 * lane + 1]);
    assign power_sum[lane] = second_sum + second_carry;
  end

  // STAGE D2
  logic [31:0] d2_power [2];
  logic [4:0]  d2_sample;
  logic [2:0]  d2_channel;
  logic [1:0]  d2_block;

  always_ff @(posedge d2_clock) begin
    if (!rst_n) begin
      d2_power[0] <= 32'd0;
      d2_power[1] <= 32'd0;
      d2_sample <= 5'd0;
      d2_channel <= 3'd0;
      d2_block <= 2'd0;
    end else begin
      d2_power[0] <= power_sum[0];
      d2_power[1] <= power_sum[1];
      d2_sample <= d1_sample;
      d2_channel <= d1_channel;
      d2_block <= d1_block;
    end
  end

  // Scaling and kept samples
  logic [31:0] shifted [2];
  logic [7:0]  scaled [2];
  logic [1:0]  keep;
  logic [5:0]  position [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_scale
    assign shifted[lane] = d2_power[lane] >> shift;
    assign scaled[lane] = (|shifted[lane][31:8]) ? 8'hff : shifted[lane][7:0];
  end

  // Fine samples 8 to 55 are kept: lane 0 from n = 8, lane 1 up to n = 23.
  assign keep[0] = d2_sample[4] || d2_sample[3];
  assign keep[1] = !(d2_sample[4] && d2_sample[3]);
  assign position[0] = {1'b0, d2_sample} - 6'd8;
  assign position[1] = {1'b0, d2_sample} + 6'd24;

  // STAGE D3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      power_valid <= 2'd0;
      power_last <= 1'b0;
    end else begin
      d1_valid <= in_valid;
      d2_valid <= d1_valid;
      power_valid <= d2_valid ? keep : 2'd0;
      power_last <= d2_valid && d2_sample == 5'd31;
    end
  end

  always_ff @(posedge d3_clock) begin
    if (!rst_n) begin
      power_data <= 16'd0;
      power_position <= 12'd0;
      power_block <= 2'd0;
      power_channel <= 3'd0;
    end else begin
      power_data <= {keep[1] ? scaled[1] : 8'd0, keep[0] ? scaled[0] : 8'd0};
      power_position <= {keep[1] ? position[1] : 6'd0, keep[0] ? position[0] : 6'd0};
      power_block <= d2_block;
      power_channel <= d2_channel;
    end
  end

  assign busy = d1_valid || d2_valid || (|power_valid);

endmodule
