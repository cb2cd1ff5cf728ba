// Pass latency and frame length of the partition, measured at the RAM pins over steady-state frames.
module pass_latency_tb;

  localparam int FRAMES = 4;
  localparam int TIMEOUT = 60000;
  localparam int FRAME_READS = 256 + 9 * 256 + 4 * (512 + 6 * 256);
  localparam int FRAME_WRITES = 256 + 9 * 256 + 4 * (512 + 5 * 256);

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic        smp_valid = 1'b0;
  logic [7:0]  smp_index = 8'd0;
  logic [63:0] smp_data = 64'd0;
  logic        smp_commit = 1'b0;
  logic        smp_ready;
  logic        chirp_valid = 1'b0;
  logic [1:0]  chirp_bank = 2'd0;
  logic [8:0]  chirp_index = 9'd0;
  logic [31:0] chirp_data = 32'd0;
  logic [3:0]  chirp_full;
  logic [1:0]  pwr_valid;
  logic [15:0] pwr_data;
  logic [1:0]  pwr_block;
  logic [2:0]  pwr_channel;
  logic [11:0] pwr_position;
  logic        pwr_last;
  logic        frame_start = 1'b0;
  logic [3:0]  frame_release = 4'hf;
  logic        frame_busy;
  logic        frame_held;
  logic [4:0]  cfg_det_shift = 5'd6;

  always #0.5 clk = !clk;

  dde_partition dut (.*);

  int limit;
  int cycle = 0;
  bit reset_done = 1'b0;

  initial begin
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 11;
    end
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    reset_done = 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == TIMEOUT) begin
      $display("BENCH FAIL timeout");
      $finish;
    end
  end

  // STIMULUS
  // Chirps come at the broadcast rate of one coefficient every four cycles, banks in
  // order as the chirp generator serves them.
  bit [3:0] full_seen = 4'd0;
  bit       held_seen = 1'b0;

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (chirp_full[k]) begin
        full_seen[k] = 1'b1;
      end
    end
    if (frame_held) begin
      held_seen = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    for (int f = 0; f <= FRAMES; f++) begin
      for (int k = 0; k < 4; k++) begin
        while (chirp_full[k] || (f > 0 && !full_seen[k])) begin
          @(negedge clk);
        end
        full_seen[k] = 1'b0;
        for (int step = 0; step < 512; step++) begin
          chirp_valid = 1'b1;
          chirp_bank = 2'(k);
          chirp_index = 9'((step + 256) % 512);
          chirp_data = $urandom;
          @(negedge clk);
          chirp_valid = 1'b0;
          repeat (3) @(negedge clk);
        end
      end
    end
  end

  initial begin
    wait (reset_done);
    for (int f = 0; f <= FRAMES; f++) begin
      while (!smp_ready || (f > 0 && !held_seen)) begin
        @(negedge clk);
      end
      held_seen = 1'b0;
      for (int w = 0; w < 256; w++) begin
        smp_valid = 1'b1;
        smp_index = 8'(w);
        smp_data = {$urandom, $urandom};
        smp_commit = w == 255;
        @(negedge clk);
      end
      smp_valid = 1'b0;
      smp_commit = 1'b0;
    end
  end

  // FRAMES
  int frame_begin [FRAMES];
  int frame_end [FRAMES];
  int frames_done = 0;

  initial begin
    wait (reset_done);
    for (int f = 0; f < FRAMES; f++) begin
      while (!frame_held || frame_busy) begin
        @(negedge clk);
      end
      frame_start = 1'b1;
      frame_begin[f] = cycle;
      @(negedge clk);
      frame_start = 1'b0;
      while (!frame_busy) begin
        @(negedge clk);
      end
      while (frame_busy) begin
        @(negedge clk);
      end
      frame_end[f] = cycle;
      frames_done = f + 1;
    end
  end

  // RAM PIN MONITOR
  // Every read whose result is written back is queued, and each write cycle takes the
  // oldest. Reads of the sixth inverse pass feed the detector and are skipped.
  int read_cycles [$];
  int frame_read_count = 0;
  int frame_write_count = 0;
  int latency_max = 0;
  int latency_min = 1000;
  int writes = 0;
  int errors = 0;

  logic any_read;
  logic any_write;

  logic [5:0] ram_ce;
  logic [5:0] ram_we;

  assign ram_ce[0] = dut.u_butterfly_engine.g_bank[0].u_ram.ce;
  assign ram_ce[1] = dut.u_butterfly_engine.g_bank[1].u_ram.ce;
  assign ram_ce[2] = dut.u_butterfly_engine.g_bank[2].u_ram.ce;
  assign ram_ce[3] = dut.u_butterfly_engine.g_bank[3].u_ram.ce;
  assign ram_ce[4] = dut.u_butterfly_engine.u_spectrum_ram.ce;
  assign ram_ce[5] = dut.u_overlap_buffer.u_ram.ce;
  assign ram_we[0] = dut.u_butterfly_engine.g_bank[0].u_ram.we;
  assign ram_we[1] = dut.u_butterfly_engine.g_bank[1].u_ram.we;
  assign ram_we[2] = dut.u_butterfly_engine.g_bank[2].u_ram.we;
  assign ram_we[3] = dut.u_butterfly_engine.g_bank[3].u_ram.we;
  assign ram_we[4] = dut.u_butterfly_engine.u_spectrum_ram.we;
  assign ram_we[5] = dut.u_overlap_buffer.u_ram.we;
  assign any_read = |(ram_ce & ~ram_we);
  assign any_write = |(ram_ce[4:0] & ram_we[4:0]);

  always @(posedge clk) begin
    if (reset_done) begin
      if (any_read) begin
        int position;
        position = frame_read_count % FRAME_READS;
        if (position < 2560 || (position - 2560) % 2048 < 1792) begin
          read_cycles.push_back(cycle);
        end
        frame_read_count++;
      end
      if (any_write) begin
        int latency;
        if (read_cycles.size() == 0) begin
          $display("BENCH FAIL write at cycle %0d without a read", cycle);
          errors++;
        end else begin
          latency = cycle - read_cycles.pop_front();
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (latency < latency_min) begin
            latency_min = latency;
          end
        end
        writes++;
      end
    end
  end

  // RESULT
  initial begin
    wait (frames_done == FRAMES);
    repeat (20) @(negedge clk);
    for (int f = 0; f < FRAMES; f++) begin
      $display("frame %0d: %0d cycles from frame_start to frame_busy low", f, frame_end[f] - frame_begin[f]);
    end
    for (int f = 1; f < FRAMES; f++) begin
      $display("frame %0d: %0d cycles from the previous frame_start", f, frame_begin[f] - frame_begin[f - 1]);
    end
    $display("pass latency: %0d to %0d cycles from read address to write at the RAM pins", latency_min, latency_max);
    $display("frame cycles: %0d", frame_end[FRAMES - 1] - frame_begin[FRAMES - 1]);
    if (writes != FRAMES * FRAME_WRITES || read_cycles.size() != 0) begin
      $display("BENCH FAIL %0d writes for %0d expected, %0d reads left", writes, FRAMES * FRAME_WRITES, read_cycles.size());
    end else if (errors != 0) begin
      $display("BENCH FAIL");
    end else if (latency_max > limit) begin
      $display("BENCH FAIL pass latency %0d over the limit of %0d", latency_max, limit);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
