// Tree sum: six passes over the 64 rows of each DM block.
module dde_tree_sum #(
  parameter int TREE_LANES = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // SUB-BAND BLOCKS FROM THE COLLECTOR
  input  logic [3:0]        block_ready,       // DM block k of the next sub-band block is complete
  input  logic [3:0]        block_user,
  input  logic [3:0][2:0]   block_position,    // 48B mod 128 in units of 16
  input  logic [3:0][39:0]  block_offsets,
  output logic              block_taken,
  output logic              block_read,        // first pass has read collect RAM block_index
  output logic [1:0]        block_index,
  output logic              busy,

  // COLLECT RAMS
  output logic              collect_read,
  output logic [7:0]        collect_address,
  input  logic [3:0][255:0] collect_data,

  // TREE RAMS
  output logic              tree_read,
  output logic              tree_read_ram,     // 0: A, 1: B
  output logic [7:0]        tree_read_address,
  output logic              tree_write,
  output logic              tree_write_ram,
  output logic [7:0]        tree_write_address,
  output logic [255:0]      tree_write_data,
  input  logic [1:0][255:0] tree_data,

  // OUTPUT BEATS
  input  logic              beat_room,
  input  logic [3:0]        beat_space,
  output logic              beat_reserve,
  output logic              beat_next,
  output logic              beat_valid,
  output logic [3:0][8:0]   beat_sums,
  output logic              beat_last,
  output logic              beat_user
);

  // A job's operands reach the lanes six cycles after its credit. The lanes hand the credit back up to three
  // cycles before a job ends, so two queued jobs keep 8 lanes busy and 16 lanes nearly so. 32 lanes finish a
  // job every two cycles and need a third entry.
  localparam int DEPTH = TREE_LANES == 32 ? 3 : 2;

  typedef struct packed {
    logic        valid;
    logic        stream_b;
    logic        produce;
    logic        direct;
    logic [4:0]  shift;
    logic [7:0]  descriptor;
  } token_t;

  logic              running;
  logic              draining;
  logic [2:0]        pass;
  logic              first_pass;
  logic              final_pass;
  logic [4:0]        pair;
  logic              pair_step;
  logic [2:0]        coarse_after;
  logic [6:0]        first_base;
  logic [6:0]        base_after;
  logic [39:0]       dm_offsets;
  logic              row_odd;
  logic [3:0]        step;
  logic [1:0]        dm_block;
  logic              user;
  logic [2:0]        outstanding;
  logic [3:0]        last_step;
  logic [3:0]        next_last_step;
  logic [5:0]        row_a;
  logic [4:0]        pair_mask;
  logic [6:0]        base;
  logic [2:0]        index;
  logic [1:0]        ring_word;
  token_t            token;
  logic [5:0]        source;
  logic [7:0]        first_address;
  logic [7:0]        later_address;
  logic              needs_credit;
  logic              issue;
  logic              unit_done;
  token_t            token_1;
  token_t            token_2;
  token_t            token_3;
  logic              produce_a;
  logic              produce_b;
  logic [7:0]        descriptor_4;
  logic              lanes_idle;
  logic              queue_idle;
  logic              empty;
  logic              start;
  logic [32:0][7:0]  shifted;
  logic                          head_valid;
  logic [7:0]                    head_descriptor;
  logic [DEPTH-1:0]              head_select;
  logic [DEPTH-1:0][31:0][7:0]   entry_a;
  logic [DEPTH-1:0][32:0][7:0]   entry_b;
  logic              pop;
  logic              release_credit;

  // PASS GEOMETRY
  // Pass p pairs row A (bit p-1 of the row clear) with row B (bit set), both taken from the pair number.
  always_comb begin
    case (pass)
      3'd1: row_a = {pair, 1'b0};
      3'd2: row_a = {pair[4:1], 1'b0, pair[0]};
      3'd3: row_a = {pair[4:2], 1'b0, pair[1:0]};
      3'd4: row_a = {pair[4:3], 1'b0, pair[2:0]};
      3'd5: row_a = {pair[4], 1'b0, pair[3:0]};
      default: row_a = {1'b0, pair};
    endcase
  end

  always_comb begin
    case (pass)
      3'd1: pair_mask = 5'd0;
      3'd2: pair_mask = 5'd1;
      3'd3: pair_mask = 5'd3;
      3'd4: pair_mask = 5'd7;
      3'd5: pair_mask = 5'd15;
      default: pair_mask = 5'd31;
    endcase
  end

  // The step count of the next pass is registered when the pass changes, to keep the decode out of the
  // read grant.
  always_comb begin
    case (pass)
      3'd1: next_last_step = 4'd8;
      3'd2: next_last_step = 4'd8;
      3'd3: next_last_step = 4'd6;
      3'd4: next_last_step = 4'd6;
      default: next_last_step = 4'd4;
    endcase
  end

  // FIRST PASS RING POSITION
  // Row r starts at ring byte 48B + o[c], which is rotated into place by the funnel shifter. The start of the
  // next pair is registered ahead, so the read grant only picks between two registers.
  // The collector changes a DM block's offsets and ring position only after the first pass has released its RAM.
  assign pair_step    = issue & unit_done & ~(final_pass & ~row_odd);
  assign coarse_after = 3'((pair + 5'd1) >> 2);
  assign dm_offsets   = block_offsets[dm_block];
  assign first_base   = {block_position[dm_block], 4'b0000} + {2'b00, dm_offsets[4:0]};

  always_ff @(posedge clk) begin
    base_after <= {block_position[dm_block], 4'b0000} + {2'b00, dm_offsets[5 * coarse_after +: 5]};
    if (start)
      base <= first_base;
    else if (pair_step)
      base <= base_after;
  end

  assign index      = step[3:1];
  assign ring_word  = base[6:5] + index[1:0];

  // READ TOKENS
  // The first pass reads words 0 to 4 of both rows alternately, each word completing the one before.
  // Later passes read the second row one word ahead, so that word w+1 completes its shifted word w.
  always_comb begin
    token            = '0;
    token.valid      = 1'b1;
    token.descriptor = {final_pass ? {pair, row_odd} : {pair, 1'b0}, 2'd0};
    if (first_pass) begin
      token.stream_b   = step[0];
      token.produce    = index != 3'd0;
      token.shift      = base[4:0];
      token.descriptor[1:0] = 2'(index - 3'd1);
    end else begin
      token.stream_b   = ~step[0];
      token.produce    = step != 4'd0;
      token.direct     = step[0];
      token.shift      = pair & pair_mask;
      token.descriptor[1:0] = 2'(step[3:1] - 3'd1);
    end
  end

  // READ ADDRESSES
  // The collect RAMs take the first pass's address alone, so the pass select stays out of their long path.
  assign first_address = {pair, step[0], ring_word};

  always_comb begin
    if (step[0])
      later_address = {row_a, 2'b00} + {5'd0, step[3:1]};
    else
      later_address = {row_a | (6'd1 << (pass - 3'd1)), 2'b00} + {5'd0, step[3:1]};
  end

  assign needs_credit = token.produce & ~token.stream_b;

  // The read source changes only between passes, while no word is in flight.
  assign source = first_pass ? 6'(1) << dm_block : pass[0] ? 6'b100000 : 6'b010000;

  // The lanes release a credit only once the entry will no longer be read when the new job's first word lands.
  assign issue        = running & ~draining & (~needs_credit | outstanding < 3'(DEPTH) | release_credit);
  assign unit_done    = step == last_step;

  // SEQUENCER
  assign start       = ~running & block_ready[dm_block];
  assign block_taken = start;
  assign block_index = dm_block;
  assign busy        = running;
  assign empty       = ~token_1.valid & ~token_2.valid & ~token_3.valid & queue_idle &
                       outstanding == 3'd0 & lanes_idle;
  assign block_read  = draining & empty & first_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      draining   <= 1'b0;
      pass       <= 3'd1;
      first_pass <= 1'b1;
      final_pass <= 1'b0;
      last_step  <= 4'd9;
      pair       <= '0;
      row_odd    <= 1'b0;
      step       <= '0;
      dm_block   <= '0;
      user       <= 1'b0;
    end else if (start) begin
      running    <= 1'b1;
      pass       <= 3'd1;
      first_pass <= 1'b1;
      final_pass <= 1'b0;
      last_step  <= 4'd9;
      pair       <= '0;
      row_odd    <= 1'b0;
      step       <= '0;
      user       <= block_user[dm_block];
    end else if (draining) begin
      if (empty) begin
        draining <= 1'b0;
        if (final_pass) begin
          running  <= 1'b0;
          dm_block <= dm_block + 2'd1;
        end else begin
          pass       <= pass + 3'd1;
          first_pass <= 1'b0;
          final_pass <= pass == 3'd5;
          last_step  <= next_last_step;
        end
      end
    end else if (issue) begin
      if (unit_done) begin
        step <= '0;
        if (final_pass && !row_odd) begin
          row_odd <= 1'b1;
        end else begin
          row_odd <= 1'b0;
          pair    <= pair + 5'd1;
          if (pair == 5'd31)
            draining <= 1'b1;
        end
      end else begin
        step <= step + 4'd1;
      end
    end
  end

  // Jobs are counted from the read of their first operand word until the lanes release them.
  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= '0;
    else if (issue && needs_credit && !release_credit)
      outstanding <= outstanding + 3'd1;
    else if (release_credit && !(issue && needs_credit))
      outstanding <= outstanding - 3'd1;
  end

  // RAM REQUESTS
  assign collect_read      = issue & first_pass;
  assign collect_address   = first_address;
  assign tree_read         = issue & ~first_pass;
  assign tree_read_ram     = pass[0];
  assign tree_read_address = later_address;

  // TOKEN PIPELINE
  // Token 3 meets its word in the read registers, and the shifted word is queued a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_1 <= '0;
      token_2 <= '0;
      token_3 <= '0;
    end else begin
      token_1       <= token;
      token_1.valid <= issue;
      token_2       <= token_1;
      token_3       <= token_2;
    end
  end

  always_ff @(posedge clk) begin
    descriptor_4 <= token_3.descriptor;
  end

  assign produce_a = token_3.valid & token_3.produce & ~token_3.stream_b;
  assign produce_b = token_3.valid & token_3.produce & token_3.stream_b;

  dde_t_shifter u_shifter (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .source_next (source),
    .shift_next  (token_2.shift[4:3] & {2{~token_2.direct}}),
    .load        (token_3.valid),
    .read_data   ({tree_data, collect_data}),
    .stream_b    (token_3.stream_b),
    .direct      (token_3.direct),
    .shift       (token_3.shift),
    .shifted     (shifted)
  );

  dde_t_operand_fifo #(
    .DEPTH (DEPTH)
  ) u_operands (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .produce_a       (produce_a),
    .produce_b       (produce_b),
    .shifted         (shifted),
    .descriptor      (descriptor_4),
    .head_valid      (head_valid),
    .head_descriptor (head_descriptor),
    .head_select     (head_select),
    .entry_a         (entry_a),
    .entry_b         (entry_b),
    .pop             (pop),
    .idle            (queue_idle)
  );

  dde_t_lanes #(
    .TREE_LANES (TREE_LANES),
    .DEPTH      (DEPTH)
  ) u_lanes (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_descriptor (head_descriptor),
    .head_select     (head_select),
    .entry_a         (entry_a),
    .entry_b         (entry_b),
    .pass            (pass),
    .final_pass      (final_pass),
    .pop             (pop),
    .release_credit  (release_credit),
    .write           (tree_write),
    .write_ram       (tree_write_ram),
    .write_address   (tree_write_address),
    .write_data      (tree_write_data),
    .beat_room       (beat_room),
    .beat_space      (beat_space),
    .beat_reserve    (beat_reserve),
    .beat_next       (beat_next),
    .beat_valid      (beat_valid),
    .beat_sums       (beat_sums),
    .beat_last       (beat_last),
    .idle            (lanes_idle)
  );

  assign beat_user = user;

  // CHECKS
  // The checks wait for a reset to write this code, so that a random power-up state is not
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

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed == 16'hA5C3) begin
      assert (checks_settled -> outstanding <= 3'(DEPTH));
      assert (checks_settled -> !(tree_read && tree_write && tree_read_ram == tree_write_ram));
    end
  end

endmodule
