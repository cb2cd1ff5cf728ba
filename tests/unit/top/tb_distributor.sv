// Input distributor through the top: segment order, errors, zero fill, reset discard and steady frames.
`timescale 1ns/1ps
module tb_distributor;

  localparam real CORE_PERIOD     = 1.0;
  localparam real REGISTER_PERIOD = 10.0;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic [2:0]  s_axis_tuser = '0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic [51:0] scan_out;

  int failures = 0;

  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    #0.37;
    forever #(REGISTER_PERIOD / 2) reg_clk = ~reg_clk;
  end

  sprat_dde dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_in       (52'd0),
    .scan_out      (scan_out)
  );

  // REGISTER HOST
  task automatic reg_transfer(input logic write, input logic [15:0] address, input logic [31:0] value,
                              output logic [31:0] data);
    @(posedge reg_clk);
    #1;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = value;
    do begin
      @(posedge reg_clk);
      #1;
    end while (!reg_ack);
    data    = reg_rdata;
    reg_req = 1'b0;
    do begin
      @(posedge reg_clk);
      #1;
    end while (reg_ack);
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    reg_transfer(1'b1, address, value, data);
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_transfer(1'b0, address, 32'd0, data);
    if (data !== expected) begin
      $display("FAIL %0t: %s read %h, expected %h", $time, what, data, expected);
      failures++;
    end
  endtask

  // STREAM
  // Every beat of the test is queued before it runs, with the block that each
  // partition must receive.
  logic [63:0] beat_data [$];
  logic        beat_last [$];
  logic [2:0]  beat_user [$];
  int          expected_block [4][$];   // segment number, or -1 for a zero block
  int          expected_filled [$];
  int          segments = 0;
  int          beats_sent = 0;
  int          gap_percent = 0;
  int          hold_at = 1 << 30;        // the source stops before this beat

  function automatic logic [63:0] pattern(input int segment, input int word);
    return {32'(segment * 7919 + word), 32'(word * 104729) ^ 32'(segment)};
  endfunction

  // Sends a segment of the given length with tlast on its last beat, and returns its number.
  function automatic int add_segment(input int channel, input int length);
    for (int w = 0; w < length; w++) begin
      beat_data.push_back(pattern(segments, w));
      beat_last.push_back(w == length - 1);
      beat_user.push_back(3'(w == 0 ? channel : 7 - channel));
    end
    segments++;
    return segments - 1;
  endfunction

  function automatic void add_block(input int first, input int last, input int filled_from);
    int segment;
    for (int c = first; c <= last; c++) begin
      segment = add_segment(c, 256);
      expected_block[c % 4].push_back(c >= filled_from ? -1 : segment);
    end
  endfunction

  function automatic void expect_zero(input int first);
    for (int c = first; c < 8; c++)
      expected_block[c % 4].push_back(-1);
  endfunction

  function automatic void expect_frames(input int even_filled, input int odd_filled);
    expected_filled.push_back(even_filled);
    expected_filled.push_back(odd_filled);
  endfunction

  function automatic void skip(input int first, input int last);
    int segment;
    for (int c = first; c <= last; c++)
      segment = add_segment(c, 256);
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      #0.1;
      if (s_axis_tvalid & s_axis_tready_at_edge) begin
        beats_sent++;
        s_axis_tvalid = 1'b0;
      end
      if (!s_axis_tvalid && beats_sent < beat_data.size() && beats_sent < hold_at &&
          ($urandom_range(99) >= gap_percent)) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata  = beat_data[beats_sent];
        s_axis_tlast  = beat_last[beats_sent];
        s_axis_tuser  = beat_user[beats_sent];
      end
    end
  end

  logic s_axis_tready_at_edge = 1'b0;

  always @(posedge clk)
    s_axis_tready_at_edge <= s_axis_tready;

  // BLOCK CHECKS
  int commits_seen [4] = '{0, 0, 0, 0};
  int blocks_checked = 0;

  for (genvar p = 0; p < 4; p++) begin : g_check
    always @(negedge clk) begin
      int expected;
      int partition_commits;
      logic bad;
      case (p)
        0: partition_commits = dut.u_partition_0.commits;
        1: partition_commits = dut.u_partition_1.commits;
        2: partition_commits = dut.u_partition_2.commits;
        default: partition_commits = dut.u_partition_3.commits;
      endcase
      if (!rst_n) begin
        commits_seen[p] = partition_commits;
      end else if (partition_commits != commits_seen[p]) begin
        commits_seen[p] = partition_commits;
        if (expected_block[p].size() == 0) begin
          $display("FAIL %0t: unexpected block in partition %0d", $time, p);
          failures++;
        end else begin
          expected = expected_block[p].pop_front();
          bad = 1'b0;
          for (int w = 0; w < 256; w++) begin
            logic [63:0] word;
            case (p)
              0: word = dut.u_partition_0.held_words[w];
              1: word = dut.u_partition_1.held_words[w];
              2: word = dut.u_partition_2.held_words[w];
              default: word = dut.u_partition_3.held_words[w];
            endcase
            if (word !== (expected < 0 ? 64'd0 : pattern(expected, w))) begin
              if (!bad)
                $display("  word %0d is %h, expected %h", w, word, expected < 0 ? 64'd0 : pattern(expected, w));
              bad = 1'b1;
            end
          end
          blocks_checked++;
          if (bad) begin
            $display("FAIL %0t: partition %0d block differs from segment %0d", $time, p, expected);
            failures++;
          end
        end
      end
    end
  end

  // FRAME CHECKS
  int   frames = 0;
  logic parity_next = 1'b0;
  real  last_start = 0.0;
  real  longest_gap = 0.0;

  always @(posedge clk) begin
    if (!dut.core_rst_n) begin
      parity_next <= 1'b0;
    end else if (dut.frame_start_spine) begin
      frames++;
      if (dut.frame_parity !== parity_next) begin
        $display("FAIL %0t: frame parity %0d", $time, dut.frame_parity);
        failures++;
      end
      parity_next <= ~parity_next;
      if (expected_filled.size() == 0) begin
        $display("FAIL %0t: unexpected frame", $time);
        failures++;
      end else if (dut.frame_filled !== 1'(expected_filled.pop_front())) begin
        $display("FAIL %0t: frame %0d filled flag %0d", $time, frames, dut.frame_filled);
        failures++;
      end
      if (frames > 3 && $realtime - last_start > longest_gap)
        longest_gap = $realtime - last_start;
      last_start = $realtime;
    end
  end

  // Refill starts, in cycles after the frame start reached partition 0
  longint cycle_count = 0;
  longint partition_start = 0;
  longint refill_offset [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (dut.u_partition_0.frame_start_q)
      partition_start <= cycle_count;
    if (dut.u_chirp_gen.refill_start)
      refill_offset[dut.u_chirp_gen.bank] <= cycle_count - partition_start;
  end

  // tready stays low while the core or any partition is in reset
  logic reset_at_edge = 1'b1;

  always @(posedge clk)
    reset_at_edge <= ~dut.core_rst_n | ~dut.u_partition_0.reset_n_q | ~dut.u_partition_1.reset_n_q |
                     ~dut.u_partition_2.reset_n_q | ~dut.u_partition_3.reset_n_q;

  always @(negedge clk) begin
    if (reset_at_edge & s_axis_tready) begin
      $display("FAIL %0t: s_axis_tready is 1 while a partition is in reset", $time);
      failures++;
    end
  end

  // HELPERS
  task automatic core_reset();
    #0.23;
    rst_n = 1'b0;
    #50.0;
    rst_n = 1'b1;
  endtask

  task automatic start_run();
    write_reg(16'h0004, 32'h1);
  endtask

  task automatic wait_for(input int beats);
    while (beats_sent < beats)
      @(posedge clk);
  endtask

  task automatic drain(input int frames_wanted);
    int timeout;
    timeout = 0;
    while ((beats_sent < beat_data.size() || frames < frames_wanted || dut.status_busy) && timeout < 2000000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (200) @(posedge clk);
  endtask

  task automatic finish_checks(input logic [31:0] error_value, input logic [31:0] discards);
    int leftover;
    expect_reg(16'h000C, error_value, "ERROR");
    expect_reg(16'h0014, discards, "DISCARDS");
    leftover = 0;
    for (int p = 0; p < 4; p++)
      leftover += expected_block[p].size();
    if (leftover != 0 || expected_filled.size() != 0) begin
      $display("FAIL %0d blocks and %0d frames not seen", leftover, expected_filled.size());
      failures++;
    end
    if (dut.u_partition_0.bad_events + dut.u_partition_1.bad_events +
        dut.u_partition_2.bad_events + dut.u_partition_3.bad_events != 0) begin
      $display("FAIL partition hand-shake broken");
      failures++;
    end
  endtask

  // WATCHDOG
  initial begin
    #(5ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    string test;
    int    segment;

    if (!$value$plusargs("test=%s", test))
      test = "order";
    gap_percent = 20;

    #100.0;
    reg_rst_n = 1'b1;
    rst_n     = 1'b1;
    #200.0;

    if (test == "order") begin
      // tail of a segment cut by the reset, then channels out of step
      segment = add_segment(6, 100);
      skip(5, 7);
      add_block(0, 7, 8);
      add_block(0, 7, 8);
      add_block(0, 7, 8);
      for (int b = 0; b < 3; b++)
        expect_frames(0, 0);
      hold_at = 0;
      repeat (100) @(posedge clk);
      expect_reg(16'h0008, 32'h0, "STATUS while flushing after reset");
      hold_at = 100;
      wait_for(hold_at);
      repeat (20) @(posedge clk);
      expect_reg(16'h0008, 32'h4, "STATUS waiting for channel 0");
      hold_at = 1 << 30;
      start_run();
      drain(6);
      expect_reg(16'h0008, 32'h1, "STATUS after the blocks, RUN only");
      finish_checks(32'h0, 32'd3);
    end

    if (test == "errors") begin
      segment = add_segment(0, 1);
      // wrong tuser in the first half
      add_block(0, 1, 8);
      segment = add_segment(3, 256);
      expect_zero(2);
      skip(4, 7);
      add_block(0, 7, 8);
      expect_frames(1, 1);
      expect_frames(0, 0);
      // early tlast in the second half
      add_block(0, 4, 8);
      segment = add_segment(5, 100);
      expect_zero(5);
      skip(6, 7);
      add_block(0, 7, 8);
      expect_frames(0, 1);
      expect_frames(0, 0);
      // late tlast on channel 0: its beat 257 starts a segment that is discarded
      segment = add_segment(0, 300);
      expect_zero(0);
      segment = add_segment(1, 212);
      skip(2, 7);
      add_block(0, 7, 8);
      expect_frames(1, 1);
      expect_frames(0, 0);
      // channel 0 where channel 3 is expected closes the block and starts the next
      add_block(0, 2, 8);
      expect_zero(3);
      add_block(0, 7, 8);
      expect_frames(1, 1);
      expect_frames(0, 0);
      // wrong tuser where channel 0 is next, then an early tlast on beat 1
      add_block(0, 7, 8);
      segment = add_segment(3, 256);
      expect_zero(0);
      skip(4, 7);
      segment = add_segment(0, 1);
      expect_zero(0);
      add_block(0, 7, 8);
      expect_frames(0, 0);
      expect_frames(1, 1);
      expect_frames(1, 1);
      expect_frames(0, 0);
      start_run();
      drain(24);
      finish_checks({12'd0, 4'b0111, 16'd6}, 32'd18);
      write_reg(16'h000C, 32'h0);
      expect_reg(16'h000C, 32'h0, "ERROR cleared");
    end

    if (test == "reset") begin
      // reset inside channel 2 while the source carries on
      segment = add_segment(7, 30);
      add_block(0, 1, 8);
      segment = add_segment(2, 256);
      skip(3, 7);
      add_block(0, 7, 8);
      expect_frames(0, 0);
      // reset between channels 6 and 7: the first segment after it is dropped
      add_block(0, 6, 8);
      expected_filled.push_back(0);
      skip(7, 7);
      add_block(0, 7, 8);
      expect_frames(0, 0);
      start_run();

      hold_at = 30 + 2 * 256 + 100;
      wait_for(hold_at);
      repeat (400) @(posedge clk);
      core_reset();
      hold_at = 30 + 23 * 256;
      start_run();

      wait_for(hold_at);
      while (frames < 3)
        @(posedge clk);
      while (dut.u_partition_2.commits < 4)
        @(posedge clk);
      expect_reg(16'h0014, 32'd5, "DISCARDS before the second reset");
      core_reset();
      hold_at = 1 << 30;
      start_run();
      drain(5);
      finish_checks(32'h0, 32'h0);
    end

    if (test == "steady") begin
      gap_percent = 0;
      segment = add_segment(3, 256);
      for (int b = 0; b < 5; b++) begin
        add_block(0, 7, 8);
        expect_frames(0, 0);
      end
      start_run();
      drain(10);
      $display("longest steady-state frame %0.0f cycles", longest_gap / CORE_PERIOD);
      $display("last refills of banks 0 to 3 started %0d, %0d, %0d and %0d cycles into a frame",
               refill_offset[0], refill_offset[1], refill_offset[2], refill_offset[3]);
      if (longest_gap / CORE_PERIOD > 11500.0) begin
        $display("FAIL frame longer than 11,500 cycles");
        failures++;
      end
      if (dut.u_partition_0.chirp_waits != 0) begin
        $display("FAIL a chirp pass waited for its bank");
        failures++;
      end
      finish_checks(32'h0, 32'h0);
    end

    $display("%0d blocks checked, %0d frames", blocks_checked, frames);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d)", failures);
    $finish;
  end

endmodule
