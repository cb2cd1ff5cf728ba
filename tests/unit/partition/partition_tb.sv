// Unit bench of the partition: refills, blocks and frames, with powers checked against the reference.
module partition_tb;

  localparam int FRAMES = 3;
  localparam int BEATS = FRAMES * 1024;
  localparam int TIMEOUT = 200000;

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
  logic [4:0]  cfg_det_shift = 5'd0;

  always #0.5 clk = !clk;

  dde_partition dut (.*);

  // VECTORS
  logic [63:0] samples [FRAMES * 256];
  logic [31:0] chirps [FRAMES * 4 * 512];
  logic [4:0]  shifts [FRAMES];
  logic [35:0] expected [BEATS];
  int          cycle = 0;
  int          errors = 0;
  int          beat = 0;
  bit          reset_done = 1'b0;

  initial begin
    string directory;
    int seed;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = ".";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh({directory, "/samples.hex"}, samples);
    $readmemh({directory, "/chirps.hex"}, chirps);
    $readmemh({directory, "/shifts.hex"}, shifts);
    $readmemh({directory, "/expected.hex"}, expected);
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    reset_done = 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == TIMEOUT) begin
      $display("BENCH FAIL timeout with %0d of %0d beats", beat, BEATS);
      $finish;
    end
  end

  // HANDSHAKE HISTORY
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

  // CHIRP REFILL
  // Banks are refilled in order in the generator's order of bins (256 to 511, then 0
  // to 255), with random gaps.
  initial begin
    wait (reset_done);
    for (int f = 0; f < FRAMES; f++) begin
      for (int k = 0; k < 4; k++) begin
        while (chirp_full[k] || (f > 0 && !full_seen[k])) begin
          @(negedge clk);
        end
        full_seen[k] = 1'b0;
        for (int step = 0; step < 512; step++) begin
          int bin;
          bin = (step + 256) % 512;
          while ($urandom_range(7) == 0) begin
            chirp_valid = 1'b0;
            @(negedge clk);
          end
          chirp_valid = 1'b1;
          chirp_bank = 2'(k);
          chirp_index = 9'(bin);
          chirp_data = chirps[(f * 4 + k) * 512 + bin];
          @(negedge clk);
        end
        chirp_valid = 1'b0;
      end
    end
  end

  // BLOCK INPUT
  // Words go in a shuffled order and one is sent again at the end. The commit comes
  // with that last word in odd frames and after it in even ones.
  initial begin
    int order [256];
    wait (reset_done);
    for (int f = 0; f < FRAMES; f++) begin
      while (!smp_ready || (f > 0 && !held_seen)) begin
        @(negedge clk);
      end
      held_seen = 1'b0;
      for (int w = 0; w < 256; w++) begin
        order[w] = w;
      end
      for (int w = 255; w > 0; w--) begin
        int other;
        int swap;
        other = $urandom_range(w);
        swap = order[w];
        order[w] = order[other];
        order[other] = swap;
      end
      for (int w = 0; w < 257; w++) begin
        int index;
        index = (w == 256) ? order[$urandom_range(255)] : order[w];
        smp_valid = 1'b1;
        smp_index = 8'(index);
        smp_data = samples[f * 256 + index];
        smp_commit = (w == 256) && f[0];
        @(negedge clk);
      end
      smp_valid = 1'b0;
      if (!f[0]) begin
        smp_commit = 1'b1;
        @(negedge clk);
      end
      smp_commit = 1'b0;
    end
  end

  // FRAMES
  int frame_begin;

  initial begin
    wait (reset_done);
    for (int f = 0; f < FRAMES; f++) begin
      while (!frame_held || frame_busy) begin
        @(negedge clk);
      end
      cfg_det_shift = shifts[f];
      @(negedge clk);
      frame_start = 1'b1;
      frame_begin = cycle;
      @(negedge clk);
      frame_start = 1'b0;
      while (!frame_busy) begin
        @(negedge clk);
      end
      while (frame_busy) begin
        @(negedge clk);
      end
      $display("frame %0d: %0d cycles from frame_start to frame_busy low", f, cycle - frame_begin);
    end
  end

  // COLLECT RAM RELEASE
  // Release bits drop for random stretches, so the last inverse pass has to wait.
  initial begin
    wait (reset_done);
    forever begin
      repeat ($urandom_range(400, 100)) @(negedge clk);
      frame_release = 4'($urandom_range(15));
      repeat ($urandom_range(300)) @(negedge clk);
      frame_release = 4'hf;
    end
  end

  // POWER CHECK
  always @(posedge clk) begin
    if (reset_done && pwr_valid != 2'd0) begin
      logic [35:0] observed;
      observed = {pwr_last, pwr_valid, pwr_block, pwr_channel, pwr_position, pwr_data};
      if (beat >= BEATS) begin
        $display("BENCH FAIL extra beat %09h", observed);
        errors++;
      end else if (observed !== expected[beat]) begin
        if (errors < 10) begin
          $display("mismatch at beat %0d: observed %09h expected %09h", beat, observed, expected[beat]);
        end
        errors++;
      end
      beat++;
    end
  end

  initial begin
    wait (beat == BEATS);
    repeat (200) @(posedge clk);
    if (errors == 0 && scan_out == 8'd0) begin
      $display("partition unit: %0d beats of %0d frames match the reference", beat, FRAMES);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule
