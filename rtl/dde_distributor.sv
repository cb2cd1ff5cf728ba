// Input distributor: checks the segment order and writes each block into its partition.
module dde_distributor (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             partition_rst_n,   // last stage of the partition reset pipeline

  input  logic [63:0]      s_axis_tdata,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic             s_axis_tlast,
  input  logic [2:0]       s_axis_tuser,

  output logic [3:0]       smp_valid,         // one word to partition p
  output logic [7:0]       smp_index,
  output logic [63:0]      smp_data,
  output logic [3:0]       smp_commit,
  input  logic [3:0]       smp_ready,         // as seen through the links
  input  logic [3:0]       frame_held,

  output logic             commit_valid,      // to frame control
  output logic [1:0]       commit_partition,
  output logic             commit_filled,

  output logic             error_wrong_channel,
  output logic             error_early_last,
  output logic             error_late_last,
  output logic             discarded,         // a segment dropped while waiting for channel 0
  output logic             waiting
);

  // PARTITIONS OUT OF RESET
  // A partition's outputs reach here three cycles after its reset ends (its input and
  // output registers and the link), so smp_ready is trusted only after that.
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  logic [2:0] settle_count;
  logic       settled;
  logic [3:0] ready_seen;
  logic       partitions_up;

  assign settled       = (settle_count == SETTLE_CYCLES);
  assign partitions_up = &ready_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
      ready_seen   <= '0;
    end else begin
      if (partition_rst_n & ~settled)
        settle_count <= settle_count + 3'd1;
      if (settled)
        ready_seen <= ready_seen | smp_ready;
    end
  end

  // INPUT BUFFER
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic [2:0]  head_user;
  logic        head_pop;

  dde_s_input_buffer u_input_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (partitions_up),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_last     (head_last),
    .head_user     (head_user),
    .head_pop      (head_pop)
  );

  // PARTITION HAND-SHAKE
  // After a commit the stale smp_ready of the pipeline is ignored until frame_held has
  // been seen rising, and a partition that still holds a block is never started.
  logic [3:0] held_before;
  logic [3:0] held_rose;
  logic [3:0] startable;

  assign startable = smp_ready & ~frame_held & held_rose & {4{partitions_up}};

  // SEGMENT ORDER
  typedef enum logic [2:0] {
    FLUSH,     // after reset, discard to the first tlast
    WAIT,      // at a segment start, channel 0 only
    SKIP,      // discard a segment met while waiting
    EXPECT,    // at a segment start, next channel in order
    TAKE,
    DROP,      // discard the rest of a segment with a wrong tuser
    FILL       // zero blocks from the bad channel through 7
  } state_t;

  state_t     state;
  logic [2:0] channel;
  logic [7:0] beat;
  logic       block_open;     // words sent to the channel's partition, no commit yet
  logic       take_after;     // the segment at the head becomes channel 0 after the fill
  logic [1:0] partition;
  logic       last_beat;

  assign partition = channel[1:0];
  assign last_beat = (beat == 8'd255);

  // Decisions of this cycle
  logic send_word;
  logic send_zero;
  logic send_commit;

  always_comb begin
    head_pop    = 1'b0;
    send_word   = 1'b0;
    send_zero   = 1'b0;
    send_commit = 1'b0;
    case (state)
      FLUSH, SKIP, DROP: begin
        head_pop = head_valid;
      end

      WAIT: begin
        head_pop = head_valid & (head_user != 3'd0);
      end

      EXPECT: begin
        head_pop = head_valid & (head_user != channel) & (head_user != 3'd0);
      end

      TAKE: begin
        head_pop    = head_valid;
        send_word   = head_valid;
        send_commit = head_valid & last_beat & head_last;
      end

      FILL: begin
        send_word   = block_open | startable[partition];
        send_zero   = send_word;
        send_commit = send_word & last_beat;
      end

      default: begin
      end
    endcase
  end

  // A wrong tuser of 0 closes the block and the segment is kept for the next one. A late
  // tlast leaves its next beat at the head, where it starts a segment of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state               <= FLUSH;
      channel             <= '0;
      beat                <= '0;
      block_open          <= 1'b0;
      take_after          <= 1'b0;
      error_wrong_channel <= 1'b0;
      error_early_last    <= 1'b0;
      error_late_last     <= 1'b0;
      discarded           <= 1'b0;
    end else begin
      error_wrong_channel <= 1'b0;
      error_early_last    <= 1'b0;
      error_late_last     <= 1'b0;
      discarded           <= 1'b0;

      case (state)
        FLUSH: begin
          if (head_valid & head_last)
            state <= WAIT;
        end

        WAIT: begin
          if (head_valid & (head_user == 3'd0)) begin
            channel <= 3'd0;
            state   <= EXPECT;
          end else if (head_valid) begin
            discarded <= 1'b1;
            if (!head_last)
              state <= SKIP;
          end
        end

        SKIP: begin
          if (head_valid & head_last)
            state <= WAIT;
        end

        EXPECT: begin
          beat       <= '0;
          take_after <= 1'b0;
          if (head_valid & (head_user == channel)) begin
            if (startable[partition])
              state <= TAKE;
          end else if (head_valid) begin
            error_wrong_channel <= 1'b1;
            if (head_user == 3'd0) begin
              take_after <= 1'b1;
              state      <= FILL;
            end else if (head_last) begin
              state <= FILL;
            end else begin
              state <= DROP;
            end
          end
        end

        TAKE: begin
          if (head_valid) begin
            beat       <= beat + 8'd1;
            block_open <= 1'b1;
            if (last_beat & head_last) begin
              block_open <= 1'b0;
              channel    <= channel + 3'd1;
              state      <= EXPECT;
            end else if (last_beat) begin
              error_late_last <= 1'b1;
              state           <= FILL;
            end else if (head_last) begin
              error_early_last <= 1'b1;
              beat             <= '0;
              state            <= FILL;
            end
          end
        end

        DROP: begin
          if (head_valid & head_last)
            state <= FILL;
        end

        FILL: begin
          if (send_word) begin
            beat       <= beat + 8'd1;
            block_open <= 1'b1;
          end
          if (send_commit) begin
            block_open <= 1'b0;
            channel    <= channel + 3'd1;
            if ((channel == 3'd7) & take_after)
              state <= EXPECT;
            else if (channel == 3'd7)
              state <= WAIT;
          end
        end

        default: begin
          state <= FLUSH;
        end
      endcase
    end
  end

  assign waiting = (state == WAIT) | (state == SKIP);

  // HELD FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_before <= '0;
      held_rose   <= '1;
    end else begin
      held_before <= frame_held;
      for (int p = 0; p < 4; p++) begin
        if (send_commit & (partition == 2'(p)))
          held_rose[p] <= 1'b0;
        else if (frame_held[p] & ~held_before[p])
          held_rose[p] <= 1'b1;
      end
    end
  end

  // OUTPUT REGISTER
  // The word register loads every cycle, since the links take it only with a valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid        <= '0;
      smp_commit       <= '0;
      smp_index        <= '0;
      smp_data         <= '0;
      commit_valid     <= 1'b0;
      commit_partition <= '0;
      commit_filled    <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        smp_valid[p]  <= send_word & (partition == 2'(p));
        smp_commit[p] <= send_commit & (partition == 2'(p));
      end
      smp_index    <= beat;
      smp_data     <= send_zero ? 64'd0 : head_data;
      commit_valid <= send_commit;
      if (send_commit) begin
        commit_partition <= partition;
        commit_filled    <= send_zero;
      end
    end
  end

endmodule
