// Behavioural partition for the top's unit benches: edge registers, hand-shakes and the frame schedule.
module dde_partition (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        smp_valid,
  input  logic [7:0]  smp_index,
  input  logic [63:0] smp_data,
  input  logic        smp_commit,
  output logic        smp_ready,
  input  logic        chirp_valid,
  input  logic [1:0]  chirp_bank,
  input  logic [8:0]  chirp_index,
  input  logic [31:0] chirp_data,
  output logic [3:0]  chirp_full,
  output logic [1:0]  pwr_valid,
  output logic [15:0] pwr_data,
  output logic [1:0]  pwr_block,
  output logic [2:0]  pwr_channel,
  output logic [11:0] pwr_position,
  output logic        pwr_last,
  input  logic        frame_start,
  input  logic [3:0]  frame_release,
  output logic        frame_busy,
  output logic        frame_held,
  input  logic [4:0]  cfg_det_shift
);

  // Frame schedule with 11-cycle drains
  localparam int FRAME_CYCLES = 11170;
  localparam int LOAD_CYCLES  = 256;
  localparam int CHIRP_FIRST  = 2670;
  localparam int CHIRP_STEP   = 2125;
  localparam int CHIRP_LENGTH = 512;

  assign scan_out     = scan_in;
  assign pwr_valid    = '0;
  assign pwr_data     = '0;
  assign pwr_block    = '0;
  assign pwr_channel  = '0;
  assign pwr_position = '0;
  assign pwr_last     = 1'b0;

  // EDGE REGISTERS
  logic        reset_n_q;
  logic        smp_valid_q;
  logic [7:0]  smp_index_q;
  logic [63:0] smp_data_q;
  logic        smp_commit_q;
  logic        chirp_valid_q;
  logic [1:0]  chirp_bank_q;
  logic [8:0]  chirp_index_q;
  logic [31:0] chirp_data_q;
  logic        frame_start_q;

  always_ff @(posedge clk) begin
    reset_n_q     <= rst_n;
    smp_valid_q   <= smp_valid;
    smp_index_q   <= smp_index;
    smp_data_q    <= smp_data;
    smp_commit_q  <= smp_commit;
    chirp_valid_q <= chirp_valid;
    chirp_bank_q  <= chirp_bank;
    chirp_index_q <= chirp_index;
    chirp_data_q  <= chirp_data;
    frame_start_q <= frame_start;
  end

  // Block store, visible to the benches
  logic [63:0] receive_words [256];
  logic [63:0] held_words [256];
  logic [63:0] loaded_words [256];
  int          words_received;
  int          commits;
  int          frames_started;
  int          bad_events;
  logic [31:0] chirp_store [4][512];
  int          chirp_written [4];
  int          chirp_refills [4];
  int          chirp_waits;
  int          frame_cycle;
  logic        running;
  logic        holding;
  logic        receiving;
  logic [3:0]  full;
  logic        expect_odd;
  logic [8:0]  last_even;
  logic        reset_seen = 1'b0;    // events before the first whole reset are not judged
  int          reset_cycles = 0;

  always @(posedge clk) begin
    if (reset_n_q !== 1'b1)
      reset_cycles <= reset_cycles + 1;
    else if (reset_cycles >= 8)
      reset_seen <= 1'b1;
    else
      reset_cycles <= 0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      words_received <= 0;
      running        <= 1'b0;
      holding        <= 1'b0;
      receiving      <= 1'b0;
      full           <= '0;
      frame_cycle    <= 0;
      expect_odd     <= 1'b0;
      for (int k = 0; k < 4; k++)
        chirp_written[k] <= 0;
    end else begin
      // block input
      if (smp_valid_q) begin
        if (holding) begin
          if (reset_seen)
            $display("%m %0t: word while a block is held", $time);
          bad_events <= bad_events + 32'(reset_seen);
        end
        receive_words[smp_index_q] <= smp_data_q;
        receiving                  <= 1'b1;
        words_received             <= words_received + 1;
      end
      if (smp_commit_q) begin
        if (holding) begin
          if (reset_seen)
            $display("%m %0t: commit while a block is held", $time);
          bad_events <= bad_events + 32'(reset_seen);
        end
        holding   <= 1'b1;
        receiving <= 1'b0;
        commits   <= commits + 1;
        for (int w = 0; w < 256; w++)
          held_words[w] <= receive_words[w];
        if (smp_valid_q)
          held_words[smp_index_q] <= smp_data_q;
      end

      // chirp refill, pairs in order
      if (chirp_valid_q) begin
        if (full[chirp_bank_q] | (chirp_index_q[0] != expect_odd) |
            (chirp_index_q[0] & (chirp_index_q != last_even + 9'd1))) begin
          if (reset_seen)
            $display("%m %0t: chirp write to a full bank or out of pairs", $time);
          bad_events <= bad_events + 32'(reset_seen);
        end
        expect_odd                             <= ~chirp_index_q[0];
        last_even                              <= chirp_index_q;
        chirp_store[chirp_bank_q][chirp_index_q] <= chirp_data_q;
        if (chirp_written[chirp_bank_q] == 511) begin
          full[chirp_bank_q]          <= 1'b1;
          chirp_written[chirp_bank_q] <= 0;
          chirp_refills[chirp_bank_q] <= chirp_refills[chirp_bank_q] + 1;
        end else begin
          chirp_written[chirp_bank_q] <= chirp_written[chirp_bank_q] + 1;
        end
      end

      // frames
      if (frame_start_q) begin
        if (running | ~holding | ~full[0]) begin
          if (reset_seen)
            $display("%m %0t: frame start while running, empty or without bank 0", $time);
          bad_events <= bad_events + 32'(reset_seen);
        end
        running        <= 1'b1;
        frame_cycle    <= 0;
        frames_started <= frames_started + 1;
      end else if (running) begin
        // chirp pass k waits for bank k
        if (frame_cycle == CHIRP_FIRST || frame_cycle == CHIRP_FIRST + CHIRP_STEP ||
            frame_cycle == CHIRP_FIRST + 2 * CHIRP_STEP || frame_cycle == CHIRP_FIRST + 3 * CHIRP_STEP) begin
          if (full[(frame_cycle - CHIRP_FIRST) / CHIRP_STEP])
            frame_cycle <= frame_cycle + 1;
          else
            chirp_waits <= chirp_waits + 1;
        end else begin
          frame_cycle <= frame_cycle + 1;
        end
        if (frame_cycle == LOAD_CYCLES - 1) begin
          holding <= 1'b0;
          for (int w = 0; w < 256; w++)
            loaded_words[w] <= held_words[w];
        end
        for (int k = 0; k < 4; k++) begin
          if (frame_cycle == CHIRP_FIRST + k * CHIRP_STEP + CHIRP_LENGTH)
            full[k] <= 1'b0;
        end
        if (frame_cycle == FRAME_CYCLES - 1)
          running <= 1'b0;
      end
    end
  end

  initial begin
    commits        = 0;
    frames_started = 0;
    bad_events     = 0;
    chirp_waits    = 0;
    for (int k = 0; k < 4; k++)
      chirp_refills[k] = 0;
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      smp_ready  <= 1'b0;
      chirp_full <= '0;
      frame_busy <= 1'b0;
      frame_held <= 1'b0;
    end else begin
      smp_ready  <= ~holding;
      chirp_full <= full;
      frame_busy <= running | frame_start_q;
      frame_held <= holding;
    end
  end

endmodule
