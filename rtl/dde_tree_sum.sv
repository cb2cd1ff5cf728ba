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
  output logic              beat_reserve,
  output logic              beat_valid,
  output logic [63:0]       beat_data,
  output logic              beat_last,
  output logic              beat_user
);

  // A job's operands reach the lanes six cycles after its credit, so three queued jobs keep 8 and 16 lanes busy.
  // At 32 lanes a job takes two cycles and a fourth entry is needed.
  localparam int DEPTH = 3 + TREE_LANES / 32;

  typedef struct packed {
    logic        valid;
    logic        stream_b;
    logic        produce;
    logic        direct;
    logic [4:0]  shift;
    logic [5:0]  source;
    logic [7:0]  descriptor;
  } token_t;

  logic              running;
  logic              draining;
  logic [2:0]        pass;
  logic              final_pass;
  logic [4:0]        pair;
  logic              row_odd;
  logic [3:0]        step;
  logic [1:0]        dm_block;
  logic              user;
  logic [2:0]        outstanding;
  logic [3:0]        last_step;
  logic [5:0]        row_a;
  logic [4:0]        pair_mask;
  logic [2:0]        coarse;
  logic [39:0]       dm_offsets;
  logic [2:0]        dm_position;
  logic [4:0]        offset;
  logic [6:0]        base;
  logic [2:0]        index;
  logic [1:0]        ring_word;
  token_t            token;
  logic [7:0]        address;
  logic              needs_credit;
  logic              issue;
  logic              unit_done;
  token_t            token_1;
  token_t            token_2;
  token_t            token_3;
  logic              write_a;
  logic              write_b;
  logic [7:0]        descriptor_4;
  logic              lanes_idle;
  logic              empty;
  logic              start;
  logic [32:0][7:0]  shifted;
  logic              head_valid;
  logic [31:0][7:0]  head_a;
  logic [32:0][7:0]  head_b;
  logic [7:0]        head_descriptor;
  logic              pop;
  logic              pop_ahead;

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

  always_comb begin
    case (pass)
      3'd1: last_step = 4'd9;
      3'd2: last_step = 4'd8;
      3'd3: last_step = 4'd8;
      3'd4: last_step = 4'd6;
      3'd5: last_step = 4'd6;
      default: last_step = 4'd4;
    endcase
  end

  // FIRST PASS RING POSITION
  // Row r starts at ring byte 48B + o[c], which is rotated into place by the funnel shifter.
  assign coarse     = pair[4:2];
  assign offset     = dm_offsets[5 * coarse +: 5];
  assign base       = {dm_position, 4'b0000} + {2'b00, offset};
  assign index      = step[3:1];
  assign ring_word  = base[6:5] + index[1:0];

  // READ TOKENS
  // The first pass reads words 0 to 4 of both rows alternately, each word completing the one before.
  // Later passes read the second row one word ahead, so that word w+1 completes its shifted word w.
  always_comb begin
    token            = '0;
    token.valid      = 1'b1;
    token.descriptor = {pass == 3'd6 ? {pair, row_odd} : {pair, 1'b0}, 2'd0};
    if (pass == 3'd1) begin
      token.stream_b   = step[0];
      token.produce    = index != 3'd0;
      token.shift      = base[4:0];
      token.source     = 6'(1) << dm_block;
      token.descriptor[1:0] = 2'(index - 3'd1);
      address          = {pair, step[0], ring_word};
    end else begin
      token.stream_b   = ~step[0];
      token.produce    = step != 4'd0;
      token.direct     = step[0];
      token.shift      = pair & pair_mask;
      token.source     = pass[0] ? 6'b100000 : 6'b010000;
      token.descriptor[1:0] = 2'(step[3:1] - 3'd1);
      if (step[0])
        address = {row_a, 2'b00} + {5'd0, step[3:1]};
      else
        address = {row_a | (6'd1 << (pass - 3'd1)), 2'b00} + {5'd0, step[3:1]};
    end
  end

  assign needs_credit = token.produce & ~token.stream_b;

  // An entry that the lanes release this cycle is not written again until four cycles after the read,
  // so it can be granted now.
  assign issue        = running & ~draining & (~needs_credit | outstanding < 3'(DEPTH) | pop_ahead);
  assign unit_done    = step == last_step;

  // SEQUENCER
  assign start       = ~running & block_ready[dm_block];
  assign block_taken = start;
  assign block_index = dm_block;
  assign busy        = running;
  assign empty       = ~token_1.valid & ~token_2.valid & ~token_3.valid & ~write_a & ~write_b &
                       outstanding == 3'd0 & lanes_idle;
  assign block_read  = draining & empty & pass == 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      draining   <= 1'b0;
      pass       <= 3'd1;
      final_pass <= 1'b0;
      pair       <= '0;
      row_odd    <= 1'b0;
      step       <= '0;
      dm_block   <= '0;
      user       <= 1'b0;
    end else if (start) begin
      running    <= 1'b1;
      pass       <= 3'd1;
      final_pass <= 1'b0;
      pair       <= '0;
      row_odd    <= 1'b0;
      step       <= '0;
      user       <= block_user[dm_block];
    end else if (draining) begin
      if (empty) begin
        draining <= 1'b0;
        if (pass == 3'd6) begin
          running  <= 1'b0;
          dm_block <= dm_block + 2'd1;
        end else begin
          pass       <= pass + 3'd1;
          final_pass <= pass == 3'd5;
        end
      end
    end else if (issue) begin
      if (unit_done) begin
        step <= '0;
        if (pass == 3'd6 && !row_odd) begin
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

  // The offsets and ring position stay put until the first pass has released the RAM, so they are taken once.
  always_ff @(posedge clk) begin
    if (start) begin
      dm_offsets  <= block_offsets[dm_block];
      dm_position <= block_position[dm_block];
    end
  end

  // Jobs are counted from the read of their first operand word until the lanes release them.
  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= '0;
    else if (issue && needs_credit && !pop)
      outstanding <= outstanding + 3'd1;
    else if (pop && !(issue && needs_credit))
      outstanding <= outstanding - 3'd1;
  end

  // RAM REQUESTS
  assign collect_read      = issue & pass == 3'd1;
  assign collect_address   = address;
  assign tree_read         = issue & pass != 3'd1;
  assign tree_read_ram     = pass[0];
  assign tree_read_address = address;

  // TOKEN PIPELINE
  // Token 3 meets its word in the read registers, and the shifted word is queued a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_1 <= '0;
      token_2 <= '0;
      token_3 <= '0;
      write_a <= 1'b0;
      write_b <= 1'b0;
    end else begin
      token_1       <= token;
      token_1.valid <= issue;
      token_2       <= token_1;
      token_3       <= token_2;
      write_a       <= token_3.valid & token_3.produce & ~token_3.stream_b;
      write_b       <= token_3.valid & token_3.produce & token_3.stream_b;
    end
  end

  always_ff @(posedge clk) begin
    descriptor_4 <= token_3.descriptor;
  end

  dde_t_shifter u_shifter (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .load      (token_3.valid),
    .source    (token_3.source),
    .read_data ({tree_data, collect_data}),
    .stream_b  (token_3.stream_b),
    .direct    (token_3.direct),
    .shift     (token_3.shift),
    .shifted   (shifted)
  );

  dde_t_operand_fifo #(
    .DEPTH (DEPTH)
  ) u_operands (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .write_a         (write_a),
    .write_b         (write_b),
    .shifted         (shifted),
    .descriptor      (descriptor_4),
    .head_valid      (head_valid),
    .head_a          (head_a),
    .head_b          (head_b),
    .head_descriptor (head_descriptor),
    .pop             (pop)
  );

  dde_t_lanes #(
    .TREE_LANES (TREE_LANES)
  ) u_lanes (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_a          (head_a),
    .head_b          (head_b),
    .head_descriptor (head_descriptor),
    .pass            (pass),
    .final_pass      (final_pass),
    .pop             (pop),
    .pop_ahead       (pop_ahead),
    .write           (tree_write),
    .write_ram       (tree_write_ram),
    .write_address   (tree_write_address),
    .write_data      (tree_write_data),
    .beat_room       (beat_room),
    .beat_reserve    (beat_reserve),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .idle            (lanes_idle)
  );

  assign beat_user = user;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (outstanding <= 3'(DEPTH));
      assert (!(tree_read && tree_write && tree_read_ram == tree_write_ram));
    end
  end

endmodule
