// Butterfly engine with the transform banks, the spectrum RAM and a pipelined radix-2 butterfly.
module dde_butterfly_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ISSUE
  input  logic        issue_valid,
  input  logic        issue_load,
  input  logic        issue_chirp,
  input  logic        issue_butterfly,
  input  logic        issue_to_spectrum,
  input  logic        issue_to_detector,
  input  logic        issue_read_pair,
  input  logic        issue_write_pair,
  input  logic [7:0]  issue_address0,
  input  logic [7:0]  issue_address1,
  input  logic        issue_swap,
  input  logic [1:0]  issue_write_mask,
  input  logic [7:0]  issue_twiddle,
  input  logic        issue_conjugate,
  input  logic [1:0]  issue_block,
  input  logic [7:0]  issue_spectrum_address,
  input  logic        issue_spectrum_element,
  input  logic        issue_chirp_element,

  // OPERANDS OF OTHER UNITS
  input  logic [63:0] overlap_data,      // two cycles after the overlap read
  input  logic [63:0] chirp_data,        // two cycles after the chirp read

  // STATUS
  output logic        drain_busy,
  output logic        engine_busy,

  // DETECTOR FEED
  output logic        detect_valid,
  output logic [31:0] detect_lane0,
  output logic [31:0] detect_lane1,
  output logic [7:0]  detect_address,
  output logic [1:0]  detect_block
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

  // OPERATION KINDS BY STAGE
  // Stage n holds an operation n cycles after its read reached the RAM pins.
  logic [2:0] load_op;         // overlap word into pair 0
  logic [2:0] chirp_op;        // spectrum times chirp into pair 0
  logic [6:0] bank_op;         // result into a bank pair
  logic [6:0] spectrum_op;     // result into the spectrum RAM
  logic [6:0] detect_op;       // result into the detector
  logic [6:0] stage_valid;     // any operation

  // stage_valid is its own shift register rather than the OR of the kinds, since it
  // opens the stage gates. A load leaves the pipeline after stage 2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_op <= 3'd0;
      chirp_op <= 3'd0;
      bank_op <= 7'd0;
      spectrum_op <= 7'd0;
      detect_op <= 7'd0;
      stage_valid <= 7'd0;
    end else begin
      load_op <= {load_op[1:0], issue_load};
      chirp_op <= {chirp_op[1:0], issue_chirp};
      bank_op <= {bank_op[5:0], issue_chirp || (issue_butterfly && !issue_to_spectrum && !issue_to_detector)};
      spectrum_op <= {spectrum_op[5:0], issue_to_spectrum};
      detect_op <= {detect_op[5:0], issue_to_detector};
      stage_valid <= {stage_valid[5:3], stage_valid[2] && !load_op[2], stage_valid[1:0], issue_valid};
    end
  end

  // Results are written from stage 6 and overlap words from stage 2, so a read issued
  // now lands after every write still in those stages.
  assign drain_busy = (|load_op[1:0]) || (|bank_op[5:0]) || (|spectrum_op[5:0]);
  assign engine_busy = |stage_valid;

  // STAGE CLOCKS
  logic [6:0] stage_clock;
  logic [6:0] stage_enable;

  assign stage_enable = {stage_valid[5:0], issue_valid};

  for (genvar stage = 0; stage < 7; stage++) begin : g_stage_gate
    dde_clock_gate u_gate (
      .clk     (clk),
      .enable  (stage_enable[stage]),
      .reset   (local_reset),
      .scan_en (scan_en),
      .gclk    (stage_clock[stage])
    );
  end

  // STAGE 0: READ AT THE RAM PINS
  logic       s0_read_pair;
  logic       s0_write_pair;
  logic [7:0] s0_address0;
  logic [7:0] s0_address1;
  logic       s0_swap;
  logic [1:0] s0_write_mask;
  logic [1:0] s0_block;
  logic       s0_spectrum_element;
  logic       s0_chirp_element;
  logic       s0_conjugate;
  logic [7:0] s0_twiddle_index;

  always_ff @(posedge stage_clock[0]) begin
    if (!rst_n) begin
      s0_read_pair <= 1'b0;
      s0_write_pair <= 1'b0;
      s0_address0 <= 8'd0;
      s0_address1 <= 8'd0;
      s0_swap <= 1'b0;
      s0_write_mask <= 2'd0;
      s0_block <= 2'd0;
      s0_spectrum_element <= 1'b0;
      s0_chirp_element <= 1'b0;
      s0_conjugate <= 1'b0;
      s0_twiddle_index <= 8'd0;
    end else begin
      s0_read_pair <= issue_read_pair;
      s0_write_pair <= issue_write_pair;
      s0_address0 <= issue_address0;
      s0_address1 <= issue_address1;
      s0_swap <= issue_swap;
      s0_write_mask <= issue_write_mask;
      s0_block <= issue_block;
      s0_spectrum_element <= issue_spectrum_element;
      s0_chirp_element <= issue_chirp_element;
      s0_conjugate <= issue_conjugate;
      s0_twiddle_index <= issue_twiddle;
    end
  end

  // STAGE 1: RAM ACCESS, TWIDDLE LOOKUP
  logic [31:0] rom_twiddle;

  dde_twiddle_rom u_twiddle_rom (
    .index   (s0_twiddle_index),
    .twiddle (rom_twiddle)
  );

  logic        s1_read_pair;
  logic        s1_write_pair;
  logic [7:0]  s1_address0;
  logic [7:0]  s1_address1;
  logic        s1_swap;
  logic [1:0]  s1_write_mask;
  logic [1:0]  s1_block;
  logic        s1_spectrum_element;
  logic        s1_chirp_element;
  logic        s1_conjugate;
  logic [31:0] s1_twiddle;

  always_ff @(posedge stage_clock[1]) begin
    if (!rst_n) begin
      s1_read_pair <= 1'b0;
      s1_write_pair <= 1'b0;
      s1_address0 <= 8'd0;
      s1_address1 <= 8'd0;
      s1_swap <= 1'b0;
      s1_write_mask <= 2'd0;
      s1_block <= 2'd0;
      s1_spectrum_element <= 1'b0;
      s1_chirp_element <= 1'b0;
      s1_conjugate <= 1'b0;
      s1_twiddle <= 32'd0;
    end else begin
      s1_read_pair <= s0_read_pair;
      s1_write_pair <= s0_write_pair;
      s1_address0 <= s0_address0;
      s1_address1 <= s0_address1;
      s1_swap <= s0_swap;
      s1_write_mask <= s0_write_mask;
      s1_block <= s0_block;
      s1_spectrum_element <= s0_spectrum_element;
      s1_chirp_element <= s0_chirp_element;
      s1_conjugate <= s0_conjugate;
      s1_twiddle <= rom_twiddle;
    end
  end

  // Inverse passes use the conjugate. The table's imaginary part is never -32768.
  logic [31:0] twiddle_word;

  assign twiddle_word = s1_conjugate ? {16'(-s1_twiddle[31:16]), s1_twiddle[15:0]} : s1_twiddle;

  // STAGE 2: RAM DATA REGISTERED
  logic [31:0] bank_read_data [4];
  logic [31:0] s2_bank_data [4];
  logic [63:0] spectrum_read_data;
  logic [63:0] s2_spectrum_data;
  logic        s2_read_pair;
  logic        s2_write_pair;
  logic [7:0]  s2_address0;
  logic [7:0]  s2_address1;
  logic        s2_swap;
  logic [1:0]  s2_write_mask;
  logic [1:0]  s2_block;
  logic        s2_spectrum_element;
  logic        s2_chirp_element;
  logic [31:0] s2_twiddle;

  always_ff @(posedge stage_clock[2]) begin
    if (!rst_n) begin
      s2_bank_data[0] <= 32'd0;
      s2_bank_data[1] <= 32'd0;
      s2_bank_data[2] <= 32'd0;
      s2_bank_data[3] <= 32'd0;
      s2_spectrum_data <= 64'd0;
      s2_read_pair <= 1'b0;
      s2_write_pair <= 1'b0;
      s2_address0 <= 8'd0;
      s2_address1 <= 8'd0;
      s2_swap <= 1'b0;
      s2_write_mask <= 2'd0;
      s2_block <= 2'd0;
      s2_spectrum_element <= 1'b0;
      s2_chirp_element <= 1'b0;
      s2_twiddle <= 32'd0;
    end else begin
      s2_bank_data[0] <= bank_read_data[0];
      s2_bank_data[1] <= bank_read_data[1];
      s2_bank_data[2] <= bank_read_data[2];
      s2_bank_data[3] <= bank_read_data[3];
      s2_spectrum_data <= spectrum_read_data;
      s2_read_pair <= s1_read_pair;
      s2_write_pair <= s1_write_pair;
      s2_address0 <= s1_address0;
      s2_address1 <= s1_address1;
      s2_swap <= s1_swap;
      s2_write_mask <= s1_write_mask;
      s2_block <= s1_block;
      s2_spectrum_element <= s1_spectrum_element;
      s2_chirp_element <= s1_chirp_element;
      s2_twiddle <= twiddle_word;
    end
  end

  // Operand select
  logic [31:0] pair_word0;
  logic [31:0] pair_word1;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] weight;

  assign pair_word0 = s2_read_pair ? s2_bank_data[2] : s2_bank_data[0];
  assign pair_word1 = s2_read_pair ? s2_bank_data[3] : s2_bank_data[1];

  always_comb begin
    if (chirp_op[2]) begin
      operand_a = s2_spectrum_element ? s2_spectrum_data[63:32] : s2_spectrum_data[31:0];
      operand_b = 32'd0;
      weight = s2_chirp_element ? chirp_data[63:32] : chirp_data[31:0];
    end else begin
      operand_a = s2_swap ? pair_word1 : pair_word0;
      operand_b = s2_swap ? pair_word0 : pair_word1;
      weight = s2_twiddle;
    end
  end

  // Sum and difference
  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;
  logic signed [16:0] sum_real;
  logic signed [16:0] sum_imag;
  logic signed [16:0] difference_real;
  logic signed [16:0] difference_imag;

  assign a_real = operand_a[15:0];
  assign a_imag = operand_a[31:16];
  assign b_real = operand_b[15:0];
  assign b_imag = operand_b[31:16];
  assign sum_real = a_real + b_real;
  assign sum_imag = a_imag + b_imag;
  assign difference_real = a_real - b_real;
  assign difference_imag = a_imag - b_imag;

  // STAGE 3: SUM AND DIFFERENCE
  logic signed [16:0] s3_sum_real;
  logic signed [16:0] s3_sum_imag;
  logic signed [16:0] s3_difference_real;
  logic signed [16:0] s3_difference_imag;
  logic [31:0]        s3_weight;
  logic               s3_write_pair;
  logic [7:0]         s3_address0;
  logic [7:0]         s3_address1;
  logic               s3_swap;
  logic [1:0]         s3_write_mask;
  logic [1:0]         s3_block;

  always_ff @(posedge stage_clock[3]) begin
    if (!rst_n) begin
      s3_sum_real <= 17'sd0;
      s3_sum_imag <= 17'sd0;
      s3_difference_real <= 17'sd0;
      s3_difference_imag <= 17'sd0;
      s3_weight <= 32'd0;
      s3_write_pair <= 1'b0;
      s3_address0 <= 8'd0;
      s3_address1 <= 8'd0;
      s3_swap <= 1'b0;
      s3_write_mask <= 2'd0;
      s3_block <= 2'd0;
    end else begin
      s3_sum_real <= sum_real;
      s3_sum_imag <= sum_imag;
      s3_difference_real <= difference_real;
      s3_difference_imag <= difference_imag;
      s3_weight <= weight;
      s3_write_pair <= s2_write_pair;
      s3_address0 <= s2_address0;
      s3_address1 <= s2_address1;
      s3_swap <= s2_swap;
      s3_write_mask <= s2_write_mask;
      s3_block <= s2_block;
    end
  end

  // y0 rounding
  logic [15:0] half_real;
  logic [15:0] half_imag;

  assign half_real = 16'((s3_sum_real + 17'sd1) >>> 1);
  assign half_imag = 16'((s3_sum_imag + 17'sd1) >>> 1);

  // Products in carry-save form
  // Each of the four real products leaves stage 4 as a sum and carry pair. The ii
  // product is taken negated, so that both outputs are plain sums from here on.
  logic signed [15:0] weight_real;
  logic signed [15:0] weight_imag;
  logic [33:0]        product_sum [4];       // rr, ii negated, ri, ir
  logic [33:0]        product_carry [4];

  assign weight_real = s3_weight[15:0];
  assign weight_imag = s3_weight[31:16];

  dde_p_carry_save_multiplier #(.A_WIDTH(17), .P_WIDTH(34)) u_product_rr (
    .a      (s3_difference_real),
    .b      (weight_real),
    .negate (1'b0),
    .sum    (product_sum[0]),
    .carry  (product_carry[0])
  );

  dde_p_carry_save_multiplier #(.A_WIDTH(17), .P_WIDTH(34)) u_product_ii (
    .a      (s3_difference_imag),
    .b      (weight_imag),
    .negate (1'b1),
    .sum    (product_sum[1]),
    .carry  (product_carry[1])
  );

  dde_p_carry_save_multiplier #(.A_WIDTH(17), .P_WIDTH(34)) u_product_ri (
    .a      (s3_difference_real),
    .b      (weight_imag),
    .negate (1'b0),
    .sum    (product_sum[2]),
    .carry  (product_carry[2])
  );

  dde_p_carry_save_multiplier #(.A_WIDTH(17), .P_WIDTH(34)) u_product_ir (
    .a      (s3_difference_imag),
    .b      (weight_real),
    .negate (1'b0),
    .sum    (product_sum[3]),
    .carry  (product_carry[3])
  );

  // STAGE 4: PRODUCTS
  logic [15:0] s4_half_real;
  logic [15:0] s4_half_imag;
  logic [33:0] s4_product_sum [4];
  logic [33:0] s4_product_carry [4];
  logic        s4_write_pair;
  logic [7:0]  s4_address0;
  logic [7:0]  s4_address1;
  logic        s4_swap;
  logic [1:0]  s4_write_mask;
  logic [1:0]  s4_block;

  always_ff @(posedge stage_clock[4]) begin
    if (!rst_n) begin
      s4_half_real <= 16'd0;
      s4_half_imag <= 16'd0;
      for (int product = 0; product < 4; product++) begin
        s4_product_sum[product] <= 34'd0;
        s4_product_carry[product] <= 34'd0;
      end
      s4_write_pair <= 1'b0;
      s4_address0 <= 8'd0;
      s4_address1 <= 8'd0;
      s4_swap <= 1'b0;
      s4_write_mask <= 2'd0;
      s4_block <= 2'd0;
    end else begin
      s4_half_real <= half_real;
      s4_half_imag <= half_imag;
      for (int product = 0; product < 4; product++) begin
        s4_product_sum[product] <= product_sum[product];
        s4_product_carry[product] <= product_carry[product];
      end
      s4_write_pair <= s3_write_pair;
      s4_address0 <= s3_address0;
      s4_address1 <= s3_address1;
      s4_swap <= s3_swap;
      s4_write_mask <= s3_write_mask;
      s4_block <= s3_block;
    end
  end

  // Real and imaginary parts in carry-save form, with the rounding of rnd(p, 16)
  localparam logic [33:0] ROUNDING = 34'd32768;

  logic [33:0] part_sum [2];
  logic [33:0] part_carry [2];

  function automatic logic [33:0] carries(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [33:0] first_sum;
    logic [33:0] first_carry;
    logic [33:0] second_sum;
    logic [33:0] second_carry;

    assign first_sum = s4_product_sum[2 * part] ^ s4_product_carry[2 * part] ^ s4_product_sum[2 * part + 1];
    assign first_carry = carries(s4_product_sum[2 * part], s4_product_carry[2 * part], s4_product_sum[2 * part + 1]);
    assign second_sum = first_sum ^ first_carry ^ s4_product_carry[2 * part + 1];
    assign second_carry = carries(first_sum, first_carry, s4_product_carry[2 * part + 1]);
    assign part_sum[part] = second_sum ^ second_carry ^ ROUNDING;
    assign part_carry[part] = carries(second_sum, second_carry, ROUNDING);
  end

  // STAGE 5: PARTS
  logic [15:0] s5_half_real;
  logic [15:0] s5_half_imag;
  logic [33:0] s5_part_sum [2];
  logic [33:0] s5_part_carry [2];
  logic        s5_write_pair;
  logic [7:0]  s5_address0;
  logic [7:0]  s5_address1;
  logic        s5_swap;
  logic [1:0]  s5_write_mask;
  logic [1:0]  s5_block;

  always_ff @(posedge stage_clock[5]) begin
    if (!rst_n) begin
      s5_half_real <= 16'd0;
      s5_half_imag <= 16'd0;
      s5_part_sum[0] <= 34'd0;
      s5_part_sum[1] <= 34'd0;
      s5_part_carry[0] <= 34'd0;
      s5_part_carry[1] <= 34'd0;
      s5_write_pair <= 1'b0;
      s5_address0 <= 8'd0;
      s5_address1 <= 8'd0;
      s5_swap <= 1'b0;
      s5_write_mask <= 2'd0;
      s5_block <= 2'd0;
    end else begin
      s5_half_real <= s4_half_real;
      s5_half_imag <= s4_half_imag;
      s5_part_sum[0] <= part_sum[0];
      s5_part_sum[1] <= part_sum[1];
      s5_part_carry[0] <= part_carry[0];
      s5_part_carry[1] <= part_carry[1];
      s5_write_pair <= s4_write_pair;
      s5_address0 <= s4_address0;
      s5_address1 <= s4_address1;
      s5_swap <= s4_swap;
      s5_write_mask <= s4_write_mask;
      s5_block <= s4_block;
    end
  end

  // Final add and saturation
  logic [33:0] part_total [2];
  logic [15:0] saturated [2];

  for (genvar part = 0; part < 2; part++) begin : g_saturate
    assign part_total[part] = s5_part_sum[part] + s5_part_carry[part];

    always_comb begin
      if (part_total[part][33:31] == 3'b000 || part_total[part][33:31] == 3'b111) begin
        saturated[part] = part_total[part][31:16];
      end else begin
        saturated[part] = part_total[part][33] ? 16'h8000 : 16'h7fff;
      end
    end
  end

  // STAGE 6: RESULT
  logic [31:0] s6_y0;
  logic [31:0] s6_y1;
  logic        s6_write_pair;
  logic [7:0]  s6_address0;
  logic [7:0]  s6_address1;
  logic        s6_swap;
  logic [1:0]  s6_write_mask;
  logic [1:0]  s6_block;

  always_ff @(posedge stage_clock[6]) begin
    if (!rst_n) begin
      s6_y0 <= 32'd0;
      s6_y1 <= 32'd0;
      s6_write_pair <= 1'b0;
      s6_address0 <= 8'd0;
      s6_address1 <= 8'd0;
      s6_swap <= 1'b0;
      s6_write_mask <= 2'd0;
      s6_block <= 2'd0;
    end else begin
      s6_y0 <= {s5_half_imag, s5_half_real};
      s6_y1 <= {saturated[1], saturated[0]};
      s6_write_pair <= s5_write_pair;
      s6_address0 <= s5_address0;
      s6_address1 <= s5_address1;
      s6_swap <= s5_swap;
      s6_write_mask <= s5_write_mask;
      s6_block <= s5_block;
    end
  end

  assign detect_valid = detect_op[6];
  assign detect_lane0 = s6_y0;
  assign detect_lane1 = s6_y1;
  assign detect_address = s6_address0;
  assign detect_block = s6_block;

  // TRANSFORM BANKS
  // Bank 2p + q is bank q of pair p. Each bank is read by the issue, written by a
  // result in stage 6 or by an overlap word in stage 2, never two in one cycle.
  logic [3:0] bank_read;
  logic [3:0] bank_result_write;
  logic [3:0] bank_load_write;
  logic [3:0] bank_write;      // a write at the pins in the next cycle

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam logic PAIR = logic'(bank / 2);
    localparam int SIDE = bank % 2;

    logic [7:0]  read_address;
    logic [7:0]  result_address;
    logic [31:0] result_word;
    logic [31:0] load_word;
    logic        access;
    logic        data_clock;
    logic        ce;
    logic        we;
    logic [7:0]  address;
    logic [31:0] write_data;

    assign bank_read[bank] = issue_butterfly && issue_read_pair == PAIR;
    assign bank_result_write[bank] = bank_op[6] && s6_write_pair == PAIR && s6_write_mask[SIDE];
    assign bank_load_write[bank] = load_op[2] && !PAIR;
    assign access = bank_read[bank] || bank_result_write[bank] || bank_load_write[bank];

    if (SIDE == 0) begin : g_side0
      assign read_address = issue_address0;
      assign result_address = s6_address0;
      assign result_word = s6_swap ? s6_y1 : s6_y0;
      assign load_word = s2_swap ? overlap_data[63:32] : overlap_data[31:0];
    end else begin : g_side1
      assign read_address = issue_address1;
      assign result_address = s6_address1;
      assign result_word = s6_swap ? s6_y0 : s6_y1;
      assign load_word = s2_swap ? overlap_data[31:0] : overlap_data[63:32];
    end

    // Pins
    // The write flag is taken a cycle early from stage 5 and the load in stage 1.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce <= 1'b0;
        we <= 1'b0;
        bank_write[bank] <= 1'b0;
      end else begin
        ce <= access;
        we <= bank_result_write[bank] || bank_load_write[bank];
        bank_write[bank] <= (bank_op[5] && s5_write_pair == PAIR && s5_write_mask[SIDE]) || (load_op[1] && !PAIR);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        address <= 8'd0;
      end else if (bank_load_write[bank]) begin
        address <= s2_address0;
      end else if (bank_result_write[bank]) begin
        address <= result_address;
      end else if (bank_read[bank]) begin
        address <= read_address;
      end
    end

    dde_clock_gate u_data_gate (
      .clk     (clk),
      .enable  (bank_write[bank]),
      .reset   (local_reset),
      .scan_en (scan_en),
      .gclk    (data_clock)
    );

    always_ff @(posedge data_clock) begin
      if (!rst_n) begin
        write_data <= 32'd0;
      end else if (bank_load_write[bank]) begin
        write_data <= load_word;
      end else begin
        write_data <= result_word;
      end
    end

    dde_sram_256x32 u_ram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (address),
      .wdata (write_data),
      .rdata (bank_read_data[bank])
    );

    always_ff @(posedge clk) begin
      if (rst_n && checks_armed == 16'hA5C3) begin
`ifndef __ICARUS__
        assert (($past(checks_armed, 8) == 16'hA5C3) -> !(bank_read[bank] && bank_result_write[bank]));
        assert (($past(checks_armed, 8) == 16'hA5C3) -> !(bank_read[bank] && bank_load_write[bank]));
        assert (($past(checks_armed, 8) == 16'hA5C3) -> !(bank_result_write[bank] && bank_load_write[bank]));
        assert (($past(checks_armed, 8) == 16'hA5C3) -> bank_write[bank] == (bank_result_write[bank] || bank_load_write[bank]));
`else
        assert (!(bank_read[bank] && bank_result_write[bank]));
        assert (!(bank_read[bank] && bank_load_write[bank]));
        assert (!(bank_result_write[bank] && bank_load_write[bank]));
        assert (bank_write[bank] == (bank_result_write[bank] || bank_load_write[bank]));
`endif
      end
    end
  end

  // SPECTRUM RAM
  logic spectrum_read;
  logic spectrum_write;
  logic spectrum_access;
  logic spectrum_data_clock;
  logic spectrum_ce;
  logic spectrum_we;
  logic [7:0]  spectrum_address;
  logic [63:0] spectrum_write_data;

  assign spectrum_read = issue_chirp;
  assign spectrum_write = spectrum_op[6];
  assign spectrum_access = spectrum_read || spectrum_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spectrum_ce <= 1'b0;
      spectrum_we <= 1'b0;
      spectrum_address <= 8'd0;
    end else begin
      spectrum_ce <= spectrum_access;
      spectrum_we <= spectrum_write;
      if (spectrum_write) begin
        spectrum_address <= s6_address0;
      end else if (spectrum_read) begin
        spectrum_address <= issue_spectrum_address;
      end
    end
  end

  dde_clock_gate u_spectrum_data_gate (
    .clk     (clk),
    .enable  (spectrum_write),
    .reset   (local_reset),
    .scan_en (scan_en),
    .gclk    (spectrum_data_clock)
  );

  always_ff @(posedge spectrum_data_clock) begin
    if (!rst_n) begin
      spectrum_write_data <= 64'd0;
    end else begin
      spectrum_write_data <= {s6_y1, s6_y0};
    end
  end

  dde_sram_256x64 u_spectrum_ram (
    .clk   (clk),
    .ce    (spectrum_ce),
    .we    (spectrum_we),
    .addr  (spectrum_address),
    .wdata (spectrum_write_data),
    .rdata (spectrum_read_data)
  );

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed == 16'hA5C3) begin
`ifndef __ICARUS__
      assert (($past(checks_armed, 8) == 16'hA5C3) -> !(spectrum_read && spectrum_write));
`else
      assert (!(spectrum_read && spectrum_write));
`endif
    end
  end

endmodule
