// Adder lanes of the tree sum.
module dde_t_lanes #(
  parameter int TREE_LANES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // OPERANDS
  input  logic             head_valid,
  input  logic [31:0][7:0] head_a,
  input  logic [32:0][7:0] head_b,
  input  logic [7:0]       head_descriptor,  // output row, word
  input  logic [2:0]       pass,             // every queued job belongs to the current pass
  input  logic             final_pass,       // pass 6
  output logic             pop,
  output logic             pop_ahead,        // the head job ends this cycle, known a cycle ahead

  // TREE RAM WRITE
  output logic             write,
  output logic             write_ram,        // 0: tree RAM A, 1: tree RAM B
  output logic [7:0]       write_address,
  output logic [255:0]     write_data,

  // OUTPUT BEATS
  input  logic             beat_room,
  output logic             beat_reserve,
  output logic             beat_valid,
  output logic [63:0]      beat_data,
  output logic             beat_last,

  output logic             idle
);

  localparam int SLICES     = 32 / TREE_LANES;
  localparam int GROUPS     = TREE_LANES / 4;
  localparam int LANE_BITS  = TREE_LANES == 8 ? 3 : TREE_LANES == 16 ? 4 : 5;
  localparam int GROUP_BITS = LANE_BITS - 2;

  logic [5:0]                    row;
  logic [1:0]                    word;
  logic [5:0]                    word_bytes;
  logic [1:0]                    last_slice;
  logic [2:0]                    last_beat;
  logic                          phase;
  logic [1:0]                    slice;
  logic [2:0]                    beat;
  logic [1:0]                    select_slice;
  logic [2:0]                    group;
  logic                          odd;
  logic                          fire;
  logic                          load;
  logic                          row_done;
  logic                          job_done;
  logic                          next_done;
  logic [TREE_LANES-1:0][7:0]    next_a;
  logic [TREE_LANES-1:0][7:0]    next_b;
  logic [TREE_LANES-1:0][7:0]    operand_a;
  logic [TREE_LANES-1:0][7:0]    operand_b;
  logic                          carry;
  logic                          operand_clock;
  logic [8:0]                    sum [TREE_LANES];
  logic                          stage_valid;
  logic                          stage_final_pass;
  logic [1:0]                    stage_slice;
  logic [2:0]                    stage_group;
  logic                          stage_write;
  logic                          stage_ram;
  logic [7:0]                    stage_address;
  logic                          stage_last;
  logic [SLICES-1:0]             word_clock;
  logic [31:0][7:0]              out_word;

  assign row       = head_descriptor[7:2];
  assign word      = head_descriptor[1:0];

  // WORD LENGTH
  // Rows shorten from 110 samples to 48, so the last word of a row holds fewer sums.
  always_comb begin
    word_bytes = 6'd32;
    case (pass)
      3'd1: if (word == 2'd3) word_bytes = 6'd14;
      3'd2: if (word == 2'd3) word_bytes = 6'd12;
      3'd3: if (word == 2'd3) word_bytes = 6'd8;
      3'd5: if (word == 2'd2) word_bytes = 6'd16;
      3'd6: if (word == 2'd1) word_bytes = 6'd16;
      default: word_bytes = 6'd32;
    endcase
  end

  assign last_slice = 2'((word_bytes - 6'd1) >> LANE_BITS);
  assign last_beat  = 3'((word_bytes - 6'd1) >> 2);

  // SLICE SEQUENCE
  // Passes 1 to 5 give both output rows of the pair from one operand pair, the even row first.
  // Pass 6 gives one row, four sums a beat, and loads the operands once a slice.
  assign select_slice = final_pass ? 2'(beat >> GROUP_BITS) : slice;
  assign group        = beat & 3'(GROUPS - 1);
  assign odd          = final_pass ? row[0] : phase;

  assign fire     = head_valid & (~final_pass | beat_room);
  assign load     = fire & (~final_pass | group == 3'd0);
  assign row_done = slice == last_slice;
  assign job_done = final_pass ? beat == last_beat : row_done & phase;

  assign pop          = fire & job_done;
  assign beat_reserve = fire & final_pass;

  // Passes 1 to 5 never stall, so the end of a job is known a cycle early and its queue entry can be
  // granted again without a path from the lanes to the read requests.
  assign next_done = phase ? {1'b0, slice} + 3'd1 == {1'b0, last_slice} : row_done & last_slice == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pop_ahead <= 1'b0;
    else
      pop_ahead <= fire & ~final_pass & ~job_done & next_done;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      slice <= '0;
      beat  <= '0;
    end else if (fire) begin
      if (final_pass) begin
        if (job_done)
          beat <= '0;
        else
          beat <= beat + 3'd1;
      end else if (row_done) begin
        slice <= '0;
        phase <= ~phase;
      end else begin
        slice <= slice + 2'd1;
      end
    end
  end

  // OPERAND SELECT
  always_comb begin
    for (int i = 0; i < TREE_LANES; i++) begin
      next_a[i] = head_a[i];
      next_b[i] = odd ? head_b[i + 1] : head_b[i];
      for (int s = 1; s < SLICES; s++) begin
        if (select_slice == 2'(s)) begin
          next_a[i] = head_a[s * TREE_LANES + i];
          next_b[i] = odd ? head_b[s * TREE_LANES + i + 1] : head_b[s * TREE_LANES + i];
        end
      end
    end
  end

  dde_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (load),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_a <= next_a;
    operand_b <= next_b;
    carry     <= ~final_pass;
  end

  // STAGE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid      <= 1'b0;
      stage_final_pass <= 1'b0;
      stage_slice      <= '0;
      stage_group      <= '0;
      stage_write      <= 1'b0;
      stage_ram        <= 1'b0;
      stage_address    <= '0;
      stage_last       <= 1'b0;
    end else begin
      stage_valid      <= fire;
      stage_final_pass <= final_pass;
      stage_slice      <= select_slice;
      stage_group      <= group;
      stage_write      <= fire & ~final_pass & row_done;
      stage_ram        <= ~pass[0];
      stage_address    <= {row[5:1], phase, word};
      stage_last       <= final_pass & row == 6'd63 & word == 2'd1 & beat == last_beat;
    end
  end

  // ADDERS
  // Passes 1 to 5 keep (a + b + 1) >> 1 and pass 6 keeps (a + b) << 5.
  always_comb begin
    for (int i = 0; i < TREE_LANES; i++) begin
      sum[i] = {1'b0, operand_a[i]} + {1'b0, operand_b[i]} + {8'd0, carry};
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_word
    dde_clock_gate u_word_gate (
      .clk     (clk),
      .enable  (stage_valid && !stage_final_pass && stage_slice == 2'(s)),
      .reset   (~rst_n),
      .scan_en (scan_en),
      .gclk    (word_clock[s])
    );

    logic [TREE_LANES-1:0][7:0] part;

    always_ff @(posedge word_clock[s]) begin
      for (int i = 0; i < TREE_LANES; i++) begin
        part[i] <= sum[i][8:1];
      end
    end

    assign out_word[s * TREE_LANES +: TREE_LANES] = part;
  end

  always_comb begin
    beat_data = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (stage_group == 3'(g)) begin
        for (int q = 0; q < 4; q++) begin
          beat_data[16 * q +: 16] = {2'b00, sum[4 * g + q], 5'b00000};
        end
      end
    end
  end

  // OUTPUTS
  assign write         = stage_valid & stage_write;
  assign write_ram     = stage_ram;
  assign write_address = stage_address;
  assign write_data    = out_word;
  assign beat_valid    = stage_valid & stage_final_pass;
  assign beat_last     = stage_last;
  assign idle          = ~stage_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!pop_ahead || pop);
  end

endmodule
