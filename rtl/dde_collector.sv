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
  output logic [255:0]      ram_data,       // the cycle after the request
  input  logic [3:0][255:0] ram_read_data   // read registers, for the half word that is merged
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

  logic [3:0][1:0]       in_valid;
  logic [3:0]            in_any;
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
  logic [3:0]            row_ready;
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
  logic [3:0]            seen_next;
  logic                  parity_next;
  logic [3:0]            latched_next;
  logic [3:0]            offset_load;
  logic [3:0]            offset_clock;
  logic                  slot_active;
  logic [1:0]            slot_cycle;
  logic [1:0]            slot_partition;
  logic [1:0]            round_robin;
  logic                  slot_pick;
  logic [1:0]            pick;
  logic                  slot_end;
  logic                  slot_done;
  logic [1:0]            slot_block;
  logic [2:0]            slot_channel;
  logic [5:0]            slot_ring_row;
  logic                  first_block;
  logic [1:0]            full_word;
  logic [1:0]            half_word;
  logic                  access;
  logic                  write;
  logic [1:0]            word;
  logic [1:0]            keep;
  logic                  full_even;
  logic                  full_odd;
  logic [1:0]            half;
  logic                  data_load;
  logic [47:0]           partition_select;   // bit 12p + c: copy c covers row bytes 4c to 4c + 3
  logic [7:0]            even_select;        // copy c covers word bytes 4c to 4c + 3
  logic [7:0]            odd_select;
  logic [7:0]            half_select;
  logic [31:0]           old_select;         // bit 4c + k: copy c for collect RAM k
  logic [383:0]          row_mask;
  logic [383:0]          slot_row;
  logic [255:0]          old_mask;
  logic [255:0]          word_data;
  logic                  data_clock;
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
      in_any   <= '0;
      in_last  <= '0;
    end else begin
      in_valid <= pwr_valid;
      in_last  <= pwr_last;
      for (int p = 0; p < 4; p++) begin
        in_any[p] <= pwr_valid[p] != 2'b00;
      end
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
      .beat_any      (in_any[p]),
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
  // The copy of DM block k is taken with the first power of that block in an even frame, decided a cycle
  // ahead from the partitions' ports so that the gate opens straight from a flop.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      block_seen[k] = 1'b0;
      seen_next[k]  = 1'b0;
      for (int p = 0; p < 4; p++) begin
        block_seen[k] = block_seen[k] | (in_valid[p] != 2'b00 && in_block[p] == 2'(k));
        seen_next[k]  = seen_next[k] | (pwr_valid[p] != 2'b00 && pwr_block[p] == 2'(k));
      end
    end
  end

  assign parity_next  = frame_start ? frame_parity : parity;
  assign latched_next = frame_start ? '0 : latched | (block_seen & {4{~parity}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latched     <= '0;
      offset_load <= '0;
    end else begin
      latched     <= latched_next;
      offset_load <= seen_next & ~latched_next & {4{~parity_next}};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_offsets
    dde_clock_gate u_offset_gate (
      .clk     (clk),
      .enable  (offset_load[k]),
      .reset   (~rst_n),
      .scan_en (scan_en),
      .gclk    (offset_clock[k])
    );

    logic [39:0] offsets;

    always_ff @(posedge offset_clock[k]) begin
      offsets <= chirp_offsets[k];
    end

    assign block_offsets[k] = offsets;
  end

  // SLOT ARBITER
  // A row that is cleared this cycle is still valid, so it is kept out of the pick.
  assign row_ready = row_valid & ~row_clear;

  always_comb begin
    slot_pick = 1'b0;
    pick      = round_robin;
    for (int i = 3; i >= 0; i--) begin
      if (row_ready[2'(round_robin + 2'(i))]) begin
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
        slot_block     <= row_block[pick];
        slot_channel   <= row_channel[pick];
      end
    end
  end

  // The ring word is built the cycle after its slot cycle, so the held row stays until slot_done.
  always_comb begin
    row_clear = '0;
    row_clear[slot_partition] = slot_done;
  end

  // RING WORDS
  // A row covers one whole word and half of the next or previous one, and that half word is read and merged.
  // The first block after reset writes zeros over the rest of the ring instead, so older history reads as zero.
  assign slot_ring_row = {parity, slot_partition, ~slot_channel};

  assign full_word = ring_start[0] ? ring_start[2:1] + 2'd1 : ring_start[2:1];
  assign half_word = ring_start[0] ? ring_start[2:1] : ring_start[2:1] + 2'd1;

  always_comb begin
    access    = 1'b1;
    write     = 1'b1;
    word      = half_word;
    keep      = 2'b00;
    full_even = 1'b0;
    full_odd  = 1'b0;
    half      = 2'b00;
    case (slot_cycle)
      2'd0: begin
        write = first_block;
        half  = ring_start[0] ? 2'b10 : 2'b01;
      end
      2'd1: begin
        word      = full_word;
        full_even = ~ring_start[0];
        full_odd  = ring_start[0];
      end
      2'd2: begin
        access = first_block;
        word   = 2'd2;
      end
      default: begin
        if (first_block) begin
          word = 2'd3;
        end else begin
          keep = ring_start[0] ? 2'b01 : 2'b10;
          half = ring_start[0] ? 2'b10 : 2'b01;
        end
      end
    endcase
  end

  // RAM REQUEST
  // The request is registered here and again beside each RAM, since the collect RAMs span the spine. The word
  // is built a cycle later from registered selects, so it reaches the macro with the second request register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_request <= '0;
      data_load   <= 1'b0;
    end else begin
      ram_request             <= '0;
      ram_request[slot_block] <= slot_active & access;
      data_load               <= slot_active & access & write;
    end
  end

  always_ff @(posedge clk) begin
    ram_write   <= write;
    ram_address <= {slot_ring_row, word};
  end

  // WORD SELECT
  // Each select drives some 300 multiplexers, so it is registered in copies of 32 loads each.
  for (genvar c = 0; c < 12; c++) begin : g_partition_copy
    for (genvar p = 0; p < 4; p++) begin : g_partition
      (* keep *)
      always_ff @(posedge clk) begin
        partition_select[12 * p + c] <= slot_partition == 2'(p);
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_word_copy
    (* keep *)
    always_ff @(posedge clk) begin
      even_select[c] <= full_even;
      odd_select[c]  <= full_odd;
      half_select[c] <= half[c / 4];
      old_select[4 * c +: 4] <= {4{keep[c / 4]}} & 4'(4'b0001 << slot_block);
    end
  end

  // RING WORD DATA
  // Bytes 0 to 15 of a half word carry row bytes 32 to 47 and bytes 16 to 31 carry row bytes 0 to 15.
  // The other half of a merged word comes from the read register of its RAM, which the read in slot cycle 0
  // has loaded by then. A half that no select picks is zero.
  always_comb begin
    slot_row = '0;
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 12; c++) begin
        row_mask[32 * c +: 32] = {32{partition_select[12 * p + c]}};
      end
      slot_row = slot_row | (row_data[p] & row_mask);
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      word_data[32 * c +: 32] = (slot_row[32 * c +: 32] & {32{even_select[c]}}) |
                                (slot_row[32 * c + 128 +: 32] & {32{odd_select[c]}}) |
                                (slot_row[(c < 4 ? 32 * c + 256 : 32 * c - 128) +: 32] & {32{half_select[c]}});
    end
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 8; c++) begin
        old_mask[32 * c +: 32] = {32{old_select[4 * c + k]}};
      end
      word_data = word_data | (ram_read_data[k] & old_mask);
    end
  end

  dde_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (data_load),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    ram_data <= word_data;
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
    if (rst_n && checks_armed == 16'hA5C3) begin
      if (slot_active && slot_cycle == 2'd0)
        assert (checks_settled -> !written[written_index]);
      if (ram_request != '0)
        assert (checks_settled -> (ram_request & ~released) == '0);
    end
  end

endmodule
