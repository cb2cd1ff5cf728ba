// Adder lanes of the tree sum.
module dde_t_lanes #(
  parameter int TREE_LANES = 16,
  parameter int DEPTH      = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // OPERANDS
  input  logic                         head_valid,
  input  logic [7:0]                   head_descriptor,  // output row, word
  input  logic [DEPTH-1:0]             head_select,
  input  logic [DEPTH-1:0][31:0][7:0]  entry_a,
  input  logic [DEPTH-1:0][32:0][7:0]  entry_b,
  input  logic [2:0]                   pass,             // every queued job belongs to the current pass
  input  logic                         final_pass,       // pass 6
  output logic                         pop,
  output logic                         release_credit,   // the head job's entry may be granted again

  // TREE RAM WRITE
  output logic                         write,
  output logic                         write_ram,        // 0: tree RAM A, 1: tree RAM B
  output logic [7:0]                   write_address,
  output logic [255:0]                 write_data,

  // OUTPUT BEATS
  input  logic                         beat_room,
  input  logic [3:0]                   beat_space,       // free output places, counting reservations
  output logic                         beat_reserve,
  output logic                         beat_next,        // a beat arrives in the next cycle
  output logic                         beat_valid,
  output logic [3:0][8:0]              beat_sums,
  output logic                         beat_last,

  output logic                         idle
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

  localparam int SLICES     = 32 / TREE_LANES;
  localparam int GROUPS     = TREE_LANES / 4;
  localparam int LANE_BITS  = TREE_LANES == 8 ? 3 : TREE_LANES == 16 ? 4 : 5;
  localparam int GROUP_BITS = LANE_BITS - 2;
  localparam int COPIES     = TREE_LANES / 4;    // 32 operand bits a copy
  localparam int PICK       = 2 * COPIES + 1;    // copies of one pick: operand A, then the window of B

  logic [5:0]                                  row;
  logic [1:0]                                  word;
  logic [5:0]                                  word_bytes;
  logic [1:0]                                  last_slice;
  logic [2:0]                                  last_beat;
  logic                                        phase;
  logic [1:0]                                  slice;
  logic [2:0]                                  beat;
  logic [1:0]                                  select_slice;
  logic [2:0]                                  group;
  logic                                        odd;
  logic                                        fire;
  logic                                        load;
  logic                                        row_done;
  logic                                        job_done;
  logic                                        early_release;
  logic [3:0]                                  beats_left;
  logic                                        final_early;
  logic                                        released;
  logic [DEPTH*SLICES*PICK-1:0]                pick;             // entry e, slice s, copy c at PICK * (e * SLICES + s) + c
  logic [COPIES-1:0]                           pick_odd;
  logic [255:0]                                word_a;
  logic [263:0]                                word_b;
  logic [8*TREE_LANES+7:0]                     window;
  logic                                        pick_valid;
  logic                                        pick_final_pass;
  logic [1:0]                                  pick_slice;
  logic [2:0]                                  pick_group;
  logic                                        pick_write;
  logic                                        pick_ram;
  logic [7:0]                                  pick_address;
  logic                                        pick_last;
  logic                                        pick_beat;
  logic                                        load_next;
  logic [8*TREE_LANES-1:0]                     next_a;
  logic [8*TREE_LANES-1:0]                     next_b;
  logic [TREE_LANES-1:0][7:0]                  operand_a;
  logic [TREE_LANES-1:0][7:0]                  operand_b;
  logic                                        carry;
  logic                                        operand_clock;
  logic [8:0]                                  sum [TREE_LANES];
  logic                                        stage_valid;
  logic [GROUPS-1:0]                           stage_group;      // one-hot
  logic [SLICES-1:0]                           word_load;
  logic [SLICES-1:0]                           word_clock;
  logic [31:0][7:0]                            out_word;

  assign row  = head_descriptor[7:2];
  assign word = head_descriptor[1:0];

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

  // CREDIT RELEASE
  // A granted job writes its first word into the entry four cycles after the grant, and the head entry is last
  // read one cycle after its last slice, so a job may release its credit up to three cycles before it ends.
  // Passes 1 to 5 never stall and release three cycles ahead, or on the job's second cycle. Pass 6 releases
  // one cycle ahead, which is enough there, but only when the output has room for every beat left in the job.
  // Otherwise it releases after the job.
  always_comb begin
    if (last_slice <= 2'd1)
      early_release = ~phase & slice == 2'd0;
    else
      early_release = ~phase & slice == 2'((last_slice << 1) - 2'd3);
  end

  assign beats_left  = 4'(last_beat - beat) + 4'd1;
  assign final_early = (beat == 3'd0 ? last_beat <= 3'd2 : last_beat - beat == 3'd2) & beats_left <= beat_space;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_credit <= 1'b0;
      released       <= 1'b0;
    end else begin
      release_credit <= fire & (final_pass ? (final_early & ~released) | (job_done & ~released) : early_release);
      if (fire && final_pass)
        released <= ~job_done & (released | final_early);
    end
  end

  // OPERAND PICK
  // One select for each entry and slice and one for the odd shift, in copies of 32 operand bits.
  // Copies 0 to COPIES - 1 of a pick cover operand A and the rest cover the window of B.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      for (genvar c = 0; c < PICK; c++) begin : g_copy
        (* keep *)
        always_ff @(posedge clk) begin
          pick[PICK * (e * SLICES + s) + c] <= head_select[e] & select_slice == 2'(s);
        end
      end
    end
  end

  for (genvar c = 0; c < COPIES; c++) begin : g_odd_copy
    (* keep *)
    always_ff @(posedge clk) begin
      pick_odd[c] <= odd;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_write <= 1'b0;
      pick_last  <= 1'b0;
      pick_beat  <= 1'b0;
      load_next  <= 1'b0;
    end else begin
      pick_valid <= fire;
      pick_write <= fire & ~final_pass & row_done;
      pick_last  <= fire & final_pass & row == 6'd63 & word == 2'd1 & beat == last_beat;
      pick_beat  <= fire & final_pass;
      load_next  <= load;
    end
  end

  always_ff @(posedge clk) begin
    pick_final_pass <= final_pass;
    pick_slice      <= select_slice;
    pick_group      <= group;
    pick_ram        <= ~pass[0];
    pick_address    <= {row[5:1], phase, word};
  end

  always_comb begin
    next_a = '0;
    window = '0;
    for (int e = 0; e < DEPTH; e++) begin
      word_a = entry_a[e];
      word_b = entry_b[e];
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < TREE_LANES; i++) begin
          next_a[8 * i +: 8] = next_a[8 * i +: 8] |
                               (word_a[8 * (s * TREE_LANES + i) +: 8] & {8{pick[PICK * (e * SLICES + s) + i / 4]}});
        end
        for (int i = 0; i <= TREE_LANES; i++) begin
          window[8 * i +: 8] = window[8 * i +: 8] |
                               (word_b[8 * (s * TREE_LANES + i) +: 8] & {8{pick[PICK * (e * SLICES + s) + COPIES + i / 4]}});
        end
      end
    end
    for (int i = 0; i < TREE_LANES; i++) begin
      next_b[8 * i +: 8] = pick_odd[i / 4] ? window[8 * i + 8 +: 8] : window[8 * i +: 8];
    end
  end

  dde_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (load_next),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_a <= next_a;
    operand_b <= next_b;
    carry     <= ~pick_final_pass;
  end

  // STAGE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid   <= 1'b0;
      word_load     <= '0;
      write         <= 1'b0;
      beat_valid    <= 1'b0;
      beat_last     <= 1'b0;
    end else begin
      stage_valid <= pick_valid;
      for (int s = 0; s < SLICES; s++) begin
        word_load[s] <= pick_valid & ~pick_final_pass & pick_slice == 2'(s);
      end
      write      <= pick_valid & pick_write;
      beat_valid <= pick_beat;
      beat_last  <= pick_last;
    end
  end

  always_ff @(posedge clk) begin
    stage_group   <= GROUPS'(1) << pick_group;
    write_ram     <= pick_ram;
    write_address <= pick_address;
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
      .enable  (word_load[s]),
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
    beat_sums = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int q = 0; q < 4; q++) begin
        beat_sums[q] = beat_sums[q] | (sum[4 * g + q] & {9{stage_group[g]}});
      end
    end
  end

  // OUTPUTS
  assign write_data = out_word;
  assign beat_next  = pick_beat;
  assign idle       = ~pick_valid & ~stage_valid;

  // CHECKS
  // Once pass 6 has released a job's credit early, the output must take every remaining beat without a stall.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed == 16'hA5C3)
      assert (checks_settled -> !(released && final_pass && head_valid && !beat_room));
  end

endmodule
