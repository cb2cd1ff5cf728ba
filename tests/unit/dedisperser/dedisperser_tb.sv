// Unit bench of the dedisperser: partitions, frame control and chirp offsets as the top drives them.
`timescale 1ns / 1ps

module dedisperser_tb;

  parameter int LANES = 16;

  localparam int BLOCKS = 5;
  localparam int BEATS  = BLOCKS * 4 * 768;
  localparam int FRAME  = 11170;
  localparam int LAST_INVERSE = 4528;     // start of the last inverse pass of DM block 0 in a frame
  localparam int DM_STEP      = 2125;
  localparam int REFILL       = 3182;     // start of the even-frame refill of chirp bank 0
  localparam int STALL_START  = 30000;
  localparam int STALL_LENGTH = 25000;    // more than two frames
  localparam int LIMIT        = 400000;

  // DUT
  logic             clk = 1'b0;
  logic             rst_n;
  logic [3:0][1:0]  pwr_valid;
  logic [3:0][15:0] pwr_data;
  logic [3:0][1:0]  pwr_block;
  logic [3:0][2:0]  pwr_channel;
  logic [3:0][11:0] pwr_position;
  logic [3:0]       pwr_last;
  logic [3:0]       frame_release;
  logic             frame_start;
  logic             frame_parity;
  logic             frame_filled;
  logic             collector_idle;
  logic             tree_busy;
  logic [3:0][39:0] chirp_offsets;
  logic [63:0]      m_axis_tdata;
  logic             m_axis_tvalid;
  logic             m_axis_tready;
  logic             m_axis_tlast;
  logic             m_axis_tuser;

  dde_dedisperser #(
    .TREE_LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .pwr_valid      (pwr_valid),
    .pwr_data       (pwr_data),
    .pwr_block      (pwr_block),
    .pwr_channel    (pwr_channel),
    .pwr_position   (pwr_position),
    .pwr_last       (pwr_last),
    .frame_release  (frame_release),
    .frame_start    (frame_start),
    .frame_parity   (frame_parity),
    .frame_filled   (frame_filled),
    .collector_idle (collector_idle),
    .tree_busy      (tree_busy),
    .chirp_offsets  (chirp_offsets),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser)
  );

  always #0.5 clk = ~clk;

  // VECTORS
  logic [7:0]  power    [BLOCKS * 2 * 4 * 4 * 8 * 48];
  logic [39:0] offsets  [BLOCKS * 4];
  logic [3:0]  filled   [BLOCKS * 2];
  logic [65:0] expected [BEATS];

  string data;
  bit    stall;
  int    cycle;
  int    errors;
  int    received;
  int    waited;
  int    waits [BLOCKS][2];
  int    busy_cycles [BLOCKS];
  int    blocks_taken;
  logic  tree_busy_before;
  logic [3:0] release_seen;
  logic [3:0] release_next;
  logic [3:0] release_before;
  int         release_falls [4];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The partition sees the release through the top's register and its own input register.
  always @(posedge clk) begin
    release_next <= frame_release;
    release_seen <= release_next;
  end

  // Each collect RAM goes to the tree once a sub-band block and comes back after the first pass.
  always @(posedge clk) begin
    release_before <= frame_release;
    for (int k = 0; k < 4; k++) begin
      if (rst_n && release_before[k] && !frame_release[k])
        release_falls[k] <= release_falls[k] + 1;
    end
  end

  // PARTITIONS
  function automatic int bitrev5(int n);
    int r = 0;
    for (int i = 0; i < 5; i++) begin
      r = r | (((n >> i) & 1) << (4 - i));
    end
    return r;
  endfunction

  // All four partitions send DM block k of one frame, partition p p cycles behind partition 0.
  task automatic send_block(int b, int q, int k);
    for (int step = 0; step < 256 + 3; step++) begin
      for (int p = 0; p < 4; p++) begin
        int         beat = step - p;
        logic [1:0] valid = 2'b00;
        logic       last = 1'b0;
        if (beat >= 0 && beat < 256) begin
          int g = beat / 32;
          int n = bitrev5(beat % 32);
          int origin = ((((b * 2 + q) * 4 + p) * 4 + k) * 8 + g) * 48;
          valid           = {n + 32 <= 55, n >= 8};
          last            = beat % 32 == 31;
          pwr_block[p]    = 2'(k);
          pwr_channel[p]  = 3'(g);
          pwr_data[p]     = {n + 32 <= 55 ? power[origin + n + 24] : 8'hxx, n >= 8 ? power[origin + n - 8] : 8'hxx};
          pwr_position[p] = {6'(n + 24), 6'(n - 8)};
        end
        pwr_valid[p] = valid;
        pwr_last[p]  = last;
      end
      @(negedge clk);
    end
    pwr_valid = '0;
    pwr_last  = '0;
  endtask

  task automatic refill_offsets(int b, int begin_cycle);
    for (int k = 0; k < 4; k++) begin
      while (cycle < begin_cycle + REFILL + DM_STEP * k)
        @(negedge clk);
      chirp_offsets[k] = b < BLOCKS ? offsets[b * 4 + k] : 40'h0;
    end
  endtask

  task automatic run_frame(int f);
    int b = f / 2;
    int q = f % 2;
    int begin_cycle;
    while (!collector_idle)
      @(negedge clk);
    begin_cycle = cycle;
    frame_start  = 1'b1;
    frame_parity = 1'(q);
    frame_filled = filled[f][0];
    @(negedge clk);
    frame_start = 1'b0;
    if (q == 1) begin
      fork
        refill_offsets(b + 1, begin_cycle);
      join_none
    end
    for (int k = 0; k < 4; k++) begin
      while (cycle < begin_cycle + LAST_INVERSE + DM_STEP * k)
        @(negedge clk);
      while (!release_seen[k]) begin
        waits[b][q] = waits[b][q] + 1;
        @(negedge clk);
      end
      send_block(b, q, k);
    end
    while (cycle < begin_cycle + FRAME)
      @(negedge clk);
  endtask

  // OUTPUT CHECK
  logic        held_valid;
  logic [65:0] held_beat;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && (!m_axis_tvalid || {m_axis_tuser, m_axis_tlast, m_axis_tdata} != held_beat)) begin
        $display("ERROR: beat changed while stalled at cycle %0d", cycle);
        errors <= errors + 1;
      end
      held_valid <= m_axis_tvalid & ~m_axis_tready;
      held_beat  <= {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      if (m_axis_tvalid && m_axis_tready) begin
        if (received >= BEATS) begin
          $display("ERROR: beat beyond the expected stream at cycle %0d", cycle);
          errors <= errors + 1;
        end else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== expected[received]) begin
          if (errors < 10)
            $display("ERROR: beat %0d (block %0d, dm %0d, trial %0d, beat %0d) got %h expected %h",
                     received, received / 3072, (received / 768) % 4, (received % 768) / 12,
                     received % 12, {m_axis_tuser, m_axis_tlast, m_axis_tdata}, expected[received]);
          errors <= errors + 1;
        end
        received <= received + 1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      m_axis_tready <= 1'b0;
    else if (!stall)
      m_axis_tready <= 1'b1;
    else if (cycle >= STALL_START && cycle < STALL_START + STALL_LENGTH)
      m_axis_tready <= 1'b0;
    else
      m_axis_tready <= 1'($urandom_range(0, 3) != 0);
  end

  // TREE WORK
  always @(posedge clk) begin
    tree_busy_before <= tree_busy;
    if (tree_busy && !tree_busy_before)
      blocks_taken <= blocks_taken + 1;
    if (tree_busy && blocks_taken > 0 && blocks_taken <= 4 * BLOCKS)
      busy_cycles[(blocks_taken - 1) / 4] <= busy_cycles[(blocks_taken - 1) / 4] + 1;
  end

  // SEQUENCE
  initial begin
    if (!$value$plusargs("data=%s", data))
      data = "build/dedisperser_rtl/data";
    stall = $test$plusargs("stall");
    $readmemh({data, "/power.hex"}, power);
    $readmemh({data, "/offsets.hex"}, offsets);
    $readmemh({data, "/filled.hex"}, filled);
    $readmemh({data, "/expected.hex"}, expected);

    cycle            = 0;
    errors           = 0;
    received         = 0;
    blocks_taken     = 0;
    tree_busy_before = 1'b0;
    held_valid       = 1'b0;
    rst_n            = 1'b0;
    pwr_valid        = '0;
    pwr_last         = '0;
    pwr_data         = '0;
    pwr_block        = '0;
    pwr_channel      = '0;
    pwr_position     = '0;
    frame_start      = 1'b0;
    frame_parity     = 1'b0;
    frame_filled     = 1'b0;
    release_before   = '1;
    for (int k = 0; k < 4; k++) begin
      chirp_offsets[k] = offsets[k];
      release_falls[k] = 0;
    end
    for (int b = 0; b < BLOCKS; b++) begin
      waits[b][0]    = 0;
      waits[b][1]    = 0;
      busy_cycles[b] = 0;
    end

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    for (int f = 0; f < 2 * BLOCKS; f++) begin
      run_frame(f);
    end

    while (received < BEATS && cycle < LIMIT)
      @(negedge clk);
    repeat (100) @(negedge clk);

    // REPORT
    for (int b = 0; b < BLOCKS; b++) begin
      $display("block %0d: tree busy %0d cycles, partitions waited %0d and %0d cycles",
               b + 1, busy_cycles[b], waits[b][0], waits[b][1]);
    end
    $display("FIGURE tree_cycles %0d", busy_cycles[2]);
    if (received != BEATS) begin
      $display("ERROR: %0d of %0d beats received", received, BEATS);
      errors = errors + 1;
    end
    for (int k = 0; k < 4; k++) begin
      if (release_falls[k] != BLOCKS) begin
        $display("ERROR: collect RAM %0d went to the tree %0d times", k, release_falls[k]);
        errors = errors + 1;
      end
    end
    if (frame_release != 4'b1111) begin
      $display("ERROR: collect RAMs not all released at the end");
      errors = errors + 1;
    end
    waited = 0;
    for (int b = 0; b < BLOCKS; b++) begin
      waited = waited + waits[b][0] + waits[b][1];
    end
    if (!stall && waited != 0) begin
      $display("ERROR: partitions waited %0d cycles for a release", waited);
      errors = errors + 1;
    end
    if (stall && waited == 0) begin
      $display("ERROR: the output stall did not reach the partitions");
      errors = errors + 1;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
