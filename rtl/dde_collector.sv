// Collector: stages powers by row and writes them into the collect RAM rings.
module dde_collector (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // PARTITIONS
  input  logic [3:0][1:0]   pwr_valid,
  input  logic [3:0][15:0]  pwr_data,
  input  logic [3:0][1:0]   pwr_block,
  input  logic [3:0][2:0]   pwr_channel,
  input  logic [3:0][11:0]  pwr_position,
  input  logic [3:0]        pwr_last,
  output logic [3:0]        frame_release,

  // FRAME CONTROL
  input  logic              frame_start,
  input  logic              frame_parity,
  input  logic              frame_filled,
  output logic              collector_idle,

  input  logic [3:0][39:0]  chirp_offsets,

  // TREE
  output logic [3:0]        block_ready,
  output logic [3:0]        block_user,
  output logic [3:0][2:0]   block_position,
  output logic [3:0][39:0]  block_offsets,
  input  logic              block_taken,
  input  logic              block_read,
  input  logic [1:0]        block_index,

  // COLLECT RAMS
  output logic [3:0]        ram_request,
  output logic              ram_write,
  output logic [7:0]        ram_address,
  output logic [255:0]      ram_data,
  output logic [1:0]        ram_keep,
  output logic              ram_zero
);

  logic [3:0][1:0]       in_valid;
  logic [3:0][15:0]      in_data;
  logic [3:0][1:0]       in_block;
  logic [3:0][2:0]       in_channel;
  logic [3:0][11:0]      in_position;
  logic [3:0]            in_last;
  logic [3:0]            row_valid;
  logic [3:0][47:0][7:0] row_data;
  logic [3:0][1:0]       row_block;
  logic [3:0][2:0]       row_channel;
  logic [3:0]            row_clear;
  logic [3:0]            stage_busy;
  logic                  parity;
  logic [1:0]            block_count;
  logic [2:0]            ring_start;
  logic                  filled_now;
  logic                  filled_1;
  logic                  filled_2;
  logic                  user_now;
  logic [3:0]            latched;
  logic [3:0]            block_seen;
  logic                  slot_active;
  logic [1:0]            slot_cycle;
  logic [1:0]            slot_partition;
  logic [3:0]            slot_select;     // one-hot copy of slot_partition for the row data select
  logic [1:0]            round_robin;
  logic                  slot_pick;
  logic [1:0]            pick;
  logic                  slot_end;
  logic                  slot_done;
  logic [47:0][7:0]      slot_row;
  logic [1:0]            slot_block;
  logic [2:0]            slot_channel;
  logic [5:0]            slot_ring_row;
  logic                  first_block;
  logic [1:0]            full_word;
  logic [1:0]            half_word;
  logic [31:0][7:0]      full_data;
  logic [31:0][7:0]      half_data;
  logic                  access;
  logic                  write;
  logic [1:0]            word;
  logic [255:0]          data;
  logic [1:0]            keep;
  logic                  request_clock;
  logic [3:0][5:0]       rows_written;
  logic [3:0]            released;
  logic [3:0]            complete;
  logic [127:0]          written;
  logic [6:0]            written_index;

  // INPUT REGISTERS
  // The west partitions are about 200 um away, so every power is registered on arrival.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_last  <= '0;
    end else begin
      in_valid <= pwr_valid;
      in_last  <= pwr_last;
    end
  end

  always_ff @(posedge clk) begin
    in_data     <= pwr_data;
    in_block    <= pwr_block;
    in_channel  <= pwr_channel;
    in_position <= pwr_position;
  end

  // ROW STAGING
  for (genvar p = 0; p < 4; p++) begin : g_stage
    dde_t_row_stage u_stage (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .beat_valid    (in_valid[p]),
      .beat_data     (in_data[p]),
      .beat_block    (in_block[p]),
      .beat_channel  (in_channel[p]),
      .beat_position (in_position[p]),
      .beat_last     (in_last[p]),
      .row_valid     (row_valid[p]),
      .row_data      (row_data[p]),
      .row_block     (row_block[p]),
      .row_channel   (row_channel[p]),
      .row_clear     (row_clear[p]),
      .busy          (stage_busy[p])
    );
  end

  // FRAME STATE
  // Each even frame starts sub-band block B, whose samples begin at ring position 48(B-1) mod 128.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity      <= 1'b0;
      block_count <= '0;
      ring_start  <= 3'd5;
      filled_now  <= 1'b0;
      filled_1    <= 1'b0;
      filled_2    <= 1'b0;
    end else if (frame_start) begin
      parity <= frame_parity;
      if (!frame_parity) begin
        if (block_count != 2'd3)
          block_count <= block_count + 2'd1;
        ring_start <= ring_start + 3'd3;
        filled_now <= frame_filled;
        filled_1   <= filled_now;
        filled_2   <= filled_1;
      end else begin
        filled_now <= filled_now | frame_filled;
      end
    end
  end

  assign user_now    = block_count != 2'd3 | filled_now | filled_1 | filled_2;
  assign first_block = block_count == 2'd1;

  // OFFSETS
  // The chirp generator's copy belongs to this sub-band block only until its next even-frame refill.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      block_seen[k] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        block_seen[k] = block_seen[k] | (in_valid[p] != 2'b00 && in_block[p] == 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      latched <= '0;
    else if (frame_start)
      latched <= '0;
    else
      latched <= latched | (block_seen & {4{~parity}});
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!parity && block_seen[k] && !latched[k])
        block_offsets[k] <= chirp_offsets[k];
    end
  end

  // SLOT ARBITER
  always_comb begin
    slot_pick = 1'b0;
    pick      = round_robin;
    for (int i = 3; i >= 0; i--) begin
      if (row_valid[2'(round_robin + 2'(i))]) begin
        slot_pick = 1'b1;
        pick      = 2'(round_robin + 2'(i));
      end
    end
  end

  assign slot_end = slot_active & slot_cycle == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active    <= 1'b0;
      slot_cycle     <= '0;
      slot_partition <= '0;
      slot_select    <= '0;
      slot_block     <= '0;
      slot_channel   <= '0;
      slot_done      <= 1'b0;
      round_robin    <= '0;
    end else begin
      slot_done <= slot_end;
      if (slot_active) begin
        slot_cycle <= slot_cycle + 2'd1;
        if (slot_end) begin
          slot_active <= 1'b0;
          round_robin <= slot_partition + 2'd1;
        end
      end else if (slot_pick) begin
        slot_active    <= 1'b1;
        slot_cycle     <= '0;
        slot_partition <= pick;
        slot_select    <= 4'b0001 << pick;
        slot_block     <= row_block[pick];
        slot_channel   <= row_channel[pick];
      end
    end
  end

  always_comb begin
    row_clear = '0;
    row_clear[slot_partition] = slot_end;
  end

  // RING WORDS
  // A row covers one whole word and half of the next or previous one, and that half word is read and merged.
  // The first block after reset writes zeros over the rest of the ring instead, so older history reads as zero.
  always_comb begin
    slot_row = '0;
    for (int p = 0; p < 4; p++) begin
      slot_row = slot_row | (row_data[p] & {384{slot_select[p]}});
    end
  end

  assign slot_ring_row = {parity, slot_partition, ~slot_channel};

  assign full_word = ring_start[0] ? ring_start[2:1] + 2'd1 : ring_start[2:1];
  assign half_word = ring_start[0] ? ring_start[2:1] : ring_start[2:1] + 2'd1;

  assign full_data        = ring_start[0] ? slot_row[47:16] : slot_row[31:0];
  assign half_data[15:0]  = slot_row[47:32];
  assign half_data[31:16] = slot_row[15:0];

  always_comb begin
    access = 1'b1;
    write  = 1'b1;
    word   = half_word;
    data   = half_data;
    keep   = ring_start[0] ? 2'b01 : 2'b10;
    case (slot_cycle)
      2'd0: begin
        write = first_block;
      end
      2'd1: begin
        word = full_word;
        data = full_data;
        keep = 2'b00;
      end
      2'd2: begin
        access = first_block;
        word   = 2'd2;
        keep   = 2'b11;
      end
      default: begin
        if (first_block) begin
          word = 2'd3;
          keep = 2'b11;
        end
      end
    endcase
  end

  // RAM REQUEST
  // The request is registered here and again beside each RAM, since the collect RAMs span the spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_request <= '0;
    end else begin
      ram_request             <= '0;
      ram_request[slot_block] <= slot_active & access;
    end
  end

  dde_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (slot_active),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock) begin
    ram_write   <= write;
    ram_address <= {slot_ring_row, word};
    ram_data    <= data;
    ram_keep    <= keep;
    ram_zero    <= first_block;
  end

  // BLOCK HAND-OFF
  // Collect RAM k goes back to the tree after all 64 rows of the sub-band block are written,
  // and returns to the partitions once the tree's first pass has read it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_written <= '0;
      released     <= '1;
      complete     <= '0;
      block_user   <= '0;
    end else begin
      if (slot_done) begin
        rows_written[slot_block] <= rows_written[slot_block] + 6'd1;
        if (rows_written[slot_block] == 6'd63) begin
          released[slot_block]   <= 1'b0;
          complete[slot_block]   <= 1'b1;
          block_user[slot_block] <= user_now;
        end
      end
      if (block_taken)
        complete[block_index] <= 1'b0;
      if (block_read)
        released[block_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_done && rows_written[slot_block] == 6'd63)
      block_position[slot_block] <= ring_start + 3'd3;
  end

  assign block_ready   = complete;
  assign frame_release = released;

  // IDLE
  always_ff @(posedge clk) begin
    if (!rst_n)
      collector_idle <= 1'b0;
    else
      collector_idle <= pwr_valid == '0 & pwr_last == '0 & in_valid == '0 & in_last == '0 &
                        stage_busy == '0 & ~slot_active & ~slot_done;
  end

  // CHECKS
  // Row written twice in one frame, and access to a collect RAM that the tree still holds.
  assign written_index = {slot_partition, slot_block, slot_channel};

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      written <= '0;
    end else if (slot_active && slot_cycle == 2'd0) begin
      written[written_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (slot_active && slot_cycle == 2'd0)
        assert (!written[written_index]);
      if (ram_request != '0)
        assert ((ram_request & ~released) == '0);
    end
  end

endmodule
