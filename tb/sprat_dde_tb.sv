`timescale 1ns / 1ps

module sprat_dde_tb;

  // RECORD KINDS
  localparam logic [7:0] KIND_SEGMENT    = 8'h01;
  localparam logic [7:0] KIND_BEAT       = 8'h02;
  localparam logic [7:0] KIND_WRITE      = 8'h03;
  localparam logic [7:0] KIND_READ       = 8'h04;
  localparam logic [7:0] KIND_CORE_RESET = 8'h05;
  localparam logic [7:0] KIND_REG_RESET  = 8'h06;
  localparam logic [7:0] KIND_WAIT_OUT   = 8'h07;
  localparam logic [7:0] KIND_IDLE       = 8'h08;
  localparam logic [7:0] KIND_WAIT_DRAIN = 8'h09;
  localparam logic [7:0] KIND_WAIT_QUIET = 8'h0A;   // built by the bench only, never in a vector file
  localparam logic [7:0] KIND_BLOCK      = 8'h10;
  localparam logic [7:0] KIND_OUT_BEAT   = 8'h11;
  localparam logic [7:0] KIND_EPOCH      = 8'h12;
  localparam logic [7:0] KIND_VARIANT    = 8'h13;
  localparam logic [7:0] KIND_END        = 8'hFF;

  // SIZES AND LIMITS
  localparam int STIM_DEPTH     = 1 << 17;
  localparam int EXPECT_DEPTH   = 1 << 18;
  localparam int BLOCK_BEATS    = 768;
  localparam int SEGMENT_BEATS  = 256;
  localparam int MAX_EPOCHS     = 16;
  localparam int MAX_CANDIDATES = 8;
  localparam int MAX_BLOCKS     = 256;
  localparam longint STALL_LIMIT = 100_000;   // cycles with no progress at any port
  localparam longint CYCLE_LIMIT = 3_000_000;
  localparam int REG_TIMEOUT    = 80;         // reg_clk cycles for one register transfer
  localparam int TRACE_EDGES    = 5;          // clk edges after rst_n rises with s_axis_tready still low
  localparam int SYNC_EDGES     = 3;          // edges for a reset pin to reach a port through its synchronizer

  // RESET LENGTHS AND REGISTER CLOCK (ns)
  localparam real CORE_RESET_NS = 50.0;
  localparam real REG_RESET_NS  = 30.0;
  localparam real REG_HALF_NS   = 5.0;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL   = 16'h0004;
  localparam logic [15:0] ADDR_STATUS    = 16'h0008;
  localparam logic [15:0] ADDR_ERROR     = 16'h000C;
  localparam logic [15:0] ADDR_DET_SHIFT = 16'h0010;
  localparam logic [15:0] ADDR_CHAN_C2   = 16'h0020;
  localparam logic [15:0] ADDR_CHAN_C3   = 16'h0040;
  localparam logic [15:0] ADDR_DM_CONST  = 16'h0060;
  localparam logic [15:0] ADDR_OFFSET    = 16'h0080;
  localparam logic [31:0] ID_VALUE       = 32'h5D0E_0100;
  localparam logic [31:0] ERROR_STATIC   = 32'h0008_0000;
  localparam int OFFSET_LIMIT = 17;

  // RUN SETTINGS
  localparam int GAPS_NONE    = 0;
  localparam int GAPS_LIGHT   = 1;
  localparam int READY_ALWAYS = 0;
  localparam int READY_LIGHT  = 1;
  localparam int READY_STALL  = 2;
  localparam int RESET_REG    = 0;
  localparam int RESET_CORE   = 1;
  localparam int RESET_BOTH   = 2;
  localparam int STALL_CYCLES = 25_000;

  // SEGMENT TRACKING
  localparam int TRACK_DISCARD = 0;
  localparam int TRACK_WAIT    = 1;
  localparam int TRACK_TAKE    = 2;

  // DESIGN PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic [2:0]  s_axis_tuser = '0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [51:0] scan_out;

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
    .m_axis_tready (m_axis_tready),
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

  // RUN STATE
  string  test_name = "";
  string  case_folder = "tests/cases";
  real    clk_period_ns = 1.0;
  bit     failed = 1'b0;
  bit     checks_on = 1'b0;
  bit     reg_checks_on = 1'b0;
  longint cycle = 0;
  longint progress_cycle = 0;
  string  player_state = "starting";
  int     input_gaps = GAPS_NONE;
  int     ready_mode = READY_ALWAYS;
  bit     measure_frames = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0.3f ns] %s", $realtime, message);
      $display("BENCH FAIL");
      $error("%s", message);
      $finish;
    end
  endtask

  task automatic note_progress();
    progress_cycle = cycle;
  endtask

  // CLOCKS
  bit  reg_slip_wanted = 1'b0;

  function automatic real random_unit();
    return real'($urandom_range(0, 1000)) / 1000.0;
  endfunction

  // Delay that moves a reg_clk edge, due at edge_time, off the clk edges, so that the two
  // clocks never share a time step.
  function automatic real slip_to_mid_phase(input real edge_time);
    real half;
    real phase;
    real target;
    real slip;
    half = clk_period_ns / 2.0;
    phase = edge_time - half * $floor(edge_time / half);
    target = half * (0.1 + 0.3 * random_unit());
    slip = target - phase;
    if (slip < 0.0)
      slip = slip + half;
    return slip;
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.0;
    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(3.0 + slip_to_mid_phase(3.0));
        forever begin
          reg_clk = 1'b1;
          #(REG_HALF_NS);
          reg_clk = 1'b0;
          #(REG_HALF_NS);
          if (reg_slip_wanted) begin
            reg_slip_wanted = 1'b0;
            #(slip_to_mid_phase($realtime + REG_HALF_NS));
          end
        end
      end
    join_none
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Place an asynchronous event within the current reg_clk cycle, at a point that is never
  // a clk or reg_clk edge (reg_clk edges sit at 0.1 to 0.4 of a clk phase, events at 0.7).
  task automatic async_point(input int spread);
    int most;
    most = int'($floor((REG_HALF_NS * 2.0 - 0.5) / clk_period_ns)) - 2;
    if (most < 0)
      most = 0;
    if (spread > most)
      spread = most;
    repeat ($urandom_range(0, spread))
      @(posedge clk);
    @(clk);
    #(clk_period_ns * 0.35);
  endtask

  // The bench changes its inputs to the design only here, 0.35 of a clk period after a clk
  // edge, because Verilator makes a non-blocking assignment in a process blocking.
  task automatic clk_drive_point();
    @(posedge clk);
    #(clk_period_ns * 0.35);
  endtask

  task automatic reg_drive_point();
    @(clk);
    #(clk_period_ns * 0.35);
  endtask

  // VECTOR FILES
  logic [79:0] stim_mem [STIM_DEPTH];
  logic [79:0] expect_mem [EXPECT_DEPTH];
  int expect_epochs = 0;
  int candidate_count [MAX_EPOCHS];
  int candidate_length [MAX_EPOCHS][MAX_CANDIDATES];
  int candidate_variant [MAX_EPOCHS][MAX_CANDIDATES];
  int candidate_block [MAX_EPOCHS][MAX_CANDIDATES][MAX_BLOCKS];
  int stim_resets = 0;

  task automatic load_vectors();
    string stim_file;
    string expect_file;
    for (int i = 0; i < STIM_DEPTH; i++)
      stim_mem[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_mem[i] = '0;
    stim_file = {case_folder, "/", test_name, ".stim.hex"};
    expect_file = {case_folder, "/", test_name, ".exp.hex"};
    $readmemh(stim_file, stim_mem);
    $readmemh(expect_file, expect_mem);
    if (stim_mem[0][79:72] == 8'h00)
      fail({"no stimulus records read from ", stim_file});
    if (expect_mem[0][79:72] == 8'h00)
      fail({"no expected records read from ", expect_file});
    $display("vectors: %s and %s", stim_file, expect_file);
  endtask

  // Split the expected file into epochs, each a list of candidates (the common blocks ahead of
  // the first VARIANT, followed by one variant's blocks).
  task automatic parse_expected();
    int index;
    int common_count;
    int common_block [MAX_BLOCKS];
    int variants;
    int variant_number [MAX_CANDIDATES];
    int variant_count [MAX_CANDIDATES];
    int variant_block [MAX_CANDIDATES][MAX_BLOCKS];
    logic [7:0] kind;
    bit done;
    index = 0;
    common_count = 0;
    variants = 0;
    done = 1'b0;
    while (!done) begin
      if (index >= EXPECT_DEPTH)
        fail("expected file has no END record");
      kind = expect_mem[index][79:72];
      case (kind)
        KIND_BLOCK: begin
          for (int beat = 1; beat <= BLOCK_BEATS; beat++)
            if (expect_mem[index + beat][79:72] != KIND_OUT_BEAT)
              fail($sformatf("expected file: block at record %0d has %0d beats, not %0d", index, beat - 1, BLOCK_BEATS));
          if (variants == 0) begin
            if (common_count >= MAX_BLOCKS)
              fail("expected file: too many blocks in one epoch");
            common_block[common_count] = index;
            common_count++;
          end else begin
            if (variant_count[variants - 1] >= MAX_BLOCKS)
              fail("expected file: too many blocks in one variant");
            variant_block[variants - 1][variant_count[variants - 1]] = index;
            variant_count[variants - 1]++;
          end
          index += BLOCK_BEATS + 1;
        end
        KIND_VARIANT: begin
          if (variants >= MAX_CANDIDATES)
            fail("expected file: too many variants in one epoch");
          variant_number[variants] = int'(expect_mem[index][71:64]);
          variant_count[variants] = 0;
          variants++;
          index++;
        end
        KIND_EPOCH,
        KIND_END: begin
          if (expect_epochs >= MAX_EPOCHS)
            fail("expected file: too many epochs");
          candidate_count[expect_epochs] = (variants == 0) ? 1 : variants;
          for (int c = 0; c < candidate_count[expect_epochs]; c++) begin
            int length;
            length = 0;
            for (int b = 0; b < common_count; b++) begin
              candidate_block[expect_epochs][c][length] = common_block[b];
              length++;
            end
            if (variants != 0) begin
              if (length + variant_count[c] > MAX_BLOCKS)
                fail("expected file: too many blocks in one candidate");
              for (int b = 0; b < variant_count[c]; b++) begin
                candidate_block[expect_epochs][c][length] = variant_block[c][b];
                length++;
              end
            end
            candidate_length[expect_epochs][c] = length;
            candidate_variant[expect_epochs][c] = (variants == 0) ? -1 : variant_number[c];
          end
          expect_epochs++;
          common_count = 0;
          variants = 0;
          done = (kind == KIND_END);
          index++;
        end
        default:
          fail($sformatf("expected file: record %0d has the unknown kind %h", index, kind));
      endcase
    end
    for (int i = 0; i < STIM_DEPTH; i++) begin
      if (stim_mem[i][79:72] == KIND_END)
        break;
      if (stim_mem[i][79:72] == KIND_CORE_RESET)
        stim_resets++;
    end
    if (stim_resets != expect_epochs - 1)
      fail($sformatf("vector files disagree: %0d CORE_RESET records against %0d EPOCH records", stim_resets, expect_epochs - 1));
    for (int e = 0; e < expect_epochs; e++)
      $display("epoch %0d: %0d candidate(s), %0d block(s) in the first", e, candidate_count[e], candidate_length[e][0]);
  endtask

  // CONSTANT LEVELS
  // Every coarse channel carries one constant complex sample. The forward transform then holds
  // it in bin 0 exactly and leaves every other bin at exactly zero, and bin 0 takes the chirp
  // coefficient (32767, 0) whatever the setting, so only fine channel 4 (rows 8c + 3) carries
  // power. The bench builds the stimulus and works out every output sum itself.
  localparam int LEVEL_EPOCHS = 2;
  localparam int KEPT         = 48;
  localparam int TREE_LENGTH  = 111;
  localparam int QUIET_LIMIT  = 14_000;   // frame of 11,500, one refill of 2,100, STATUS polling

  int level_blocks [LEVEL_EPOCHS] = '{3, 1};
  int level_shift [LEVEL_EPOCHS]  = '{11, 16};   // bits 0, 1 and 3, then bit 4, beside the 6 of the other runs
  int level_real [8] = '{-32768, -32768,      0,  20001, -16512, 12345, -32768, -24000};
  int level_imag [8] = '{-32768,      0, -20000, -12345,   9000, 23456, -25000, -20000};
  int level_power [8][KEPT];       // kept powers of fine channel 4, by coarse channel
  int stim_count = 0;
  int expect_count = 0;

  function automatic longint round_shift(input longint value, input int shift);
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic int bitrev6(input int value);
    int result;
    result = 0;
    for (int b = 0; b < 6; b++)
      result = (result << 1) | ((value >> b) & 1);
    return result;
  endfunction

  // Fine channel 4 starts the inverse passes with a single bin at local position 0, so every
  // butterfly with a nonzero difference has twiddle index 0, conj(T[0]) = (32767, 0).
  // Loops over long ranges are written flat, because Verilator unrolls short nested ones.
  task automatic level_fine_powers(input int channel, input int real_part, input int imag_part, input int shift);
    longint fine_real [64];
    longint fine_imag [64];
    longint a_real;
    longint a_imag;
    longint difference_real;
    longint difference_imag;
    longint power;
    int     span;
    int     l;
    int     position;

    fine_real = '{default: 0};
    fine_imag = '{default: 0};
    fine_real[0] = saturate16(round_shift(longint'(real_part) * 32767, 16));
    fine_imag[0] = saturate16(round_shift(longint'(imag_part) * 32767, 16));

    for (int step = 0; step < 6 * 64; step++) begin
      span = 32 >> (step / 64);
      l = step % 64;
      if ((l & span) == 0) begin
        a_real = fine_real[l];
        a_imag = fine_imag[l];
        difference_real = a_real - fine_real[l + span];
        difference_imag = a_imag - fine_imag[l + span];
        if ((difference_real != 0 || difference_imag != 0) && l % span != 0)
          fail($sformatf("constant levels: bench model reached twiddle index %0d", l % span));
        fine_real[l] = round_shift(a_real + fine_real[l + span], 1);
        fine_imag[l] = round_shift(a_imag + fine_imag[l + span], 1);
        fine_real[l + span] = saturate16(round_shift(difference_real * 32767, 16));
        fine_imag[l + span] = saturate16(round_shift(difference_imag * 32767, 16));
      end
    end

    // fine sample n sits at position bitrev6(n)
    for (int j = 0; j < KEPT; j++) begin
      position = bitrev6(j + 8);
      power = (fine_real[position] * fine_real[position] + fine_imag[position] * fine_imag[position]) >> shift;
      level_power[channel][j] = (power > 255) ? 255 : int'(power);
    end
  endtask

  // Sums of sub-band block B (from 1 after the reset) for one DM block, by the tree's rules.
  // The passes alternate between the two copies of the rows.
  task automatic level_sums(input int block, input int offsets [8], output int sums [64][KEPT]);
    int rows [2][64][TREE_LENGTH];
    int pass;
    int r;
    int t;
    int sample;
    int span;
    int trial;
    int half;
    int first;
    int second;
    int a;
    int b;

    for (int index = 0; index < 64 * TREE_LENGTH; index++) begin
      r = index / TREE_LENGTH;
      t = index % TREE_LENGTH;
      sample = KEPT * block - 1 - 127 + offsets[r / 8] + t;
      rows[0][r][t] = (sample < 0 || r % 8 != 3) ? 0 : level_power[r / 8][sample % KEPT];
    end

    // Each pass reads only the samples that the pass before it wrote.
    for (int index = 0; index < 6 * 64 * TREE_LENGTH; index++) begin
      pass = 1 + index / (64 * TREE_LENGTH);
      r = (index / TREE_LENGTH) % 64;
      t = index % TREE_LENGTH;
      span = 1 << pass;
      trial = r % span;
      half = trial >> 1;
      first = (r / span) * span + half;
      second = first + span / 2;
      if (t < 112 - span) begin
        a = rows[(pass - 1) % 2][first][t];
        b = rows[(pass - 1) % 2][second][t + trial - half];
        rows[pass % 2][r][t] = (pass == 6) ? (a + b) << 5 : (a + b + 1) >> 1;
      end
    end

    for (int index = 0; index < 64 * KEPT; index++)
      sums[index / KEPT][index % KEPT] = rows[0][index / KEPT][index % KEPT];
  endtask

  task automatic put_stimulus(input logic [7:0] kind, input logic [7:0] aux, input logic [63:0] payload);
    stim_mem[stim_count] = {kind, aux, payload};
    stim_count++;
  endtask

  task automatic put_expected(input logic [7:0] kind, input logic [7:0] aux, input logic [63:0] payload);
    expect_mem[expect_count] = {kind, aux, payload};
    expect_count++;
  endtask

  task automatic put_write(input logic [15:0] address, input logic [31:0] data);
    put_stimulus(KIND_WRITE, 8'd0, {16'd0, address, data});
  endtask

  task automatic put_segment(input logic [2:0] channel, input logic [63:0] data, input bit random_data);
    put_stimulus(KIND_SEGMENT, {5'd0, channel}, {39'd0, 9'(SEGMENT_BEATS), 7'd0, 9'(SEGMENT_BEATS)});
    for (int w = 0; w < SEGMENT_BEATS; w++)
      put_stimulus(KIND_BEAT, 8'd0, random_data ? {$urandom, $urandom} : data);
  endtask

  // One epoch: the register setup, the segment that the reset discards, the sub-band blocks
  // and their expected output. Channel c takes level (c + 4 * epoch) mod 8.
  task automatic add_level_epoch(input int epoch);
    int          offsets [4][8];
    int          sums [64][KEPT];
    int          level;
    int          block;
    int          dm_block;
    int          d;
    int          t;
    logic [31:0] field;
    logic [15:0] real_bits;
    logic [15:0] imag_bits;

    for (int c = 0; c < 8; c++) begin
      level = (c + 4 * epoch) % 8;
      level_fine_powers(c, level_real[level], level_imag[level], level_shift[epoch]);
    end

    // registers
    for (int c = 0; c < 8; c++)
      put_write(ADDR_CHAN_C2 + 16'(4 * c), $urandom);
    for (int c = 0; c < 8; c++)
      put_write(ADDR_CHAN_C3 + 16'(4 * c), $urandom);
    put_write(ADDR_DET_SHIFT, 32'(level_shift[epoch]));
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 8; c++) begin
        field = $urandom_range(0, 31);
        offsets[k][c] = (field > OFFSET_LIMIT) ? OFFSET_LIMIT : int'(field);
      end
      put_write(ADDR_OFFSET + 16'(8 * k), {12'd0, 5'(offsets[k][3]), 5'(offsets[k][2]), 5'(offsets[k][1]), 5'(offsets[k][0])});
      put_write(ADDR_OFFSET + 16'(8 * k + 4), {12'd0, 5'(offsets[k][7]), 5'(offsets[k][6]), 5'(offsets[k][5]), 5'(offsets[k][4])});
    end
    for (int k = 0; k < 4; k++)
      put_write(ADDR_DM_CONST + 16'(4 * k), $urandom);
    put_write(ADDR_CONTROL, 32'h1);

    // input
    put_segment(3'd7, '0, 1'b1);
    for (int index = 0; index < 8 * level_blocks[epoch]; index++) begin
      level = (index % 8 + 4 * epoch) % 8;
      real_bits = 16'(level_real[level]);
      imag_bits = 16'(level_imag[level]);
      put_segment(3'(index % 8), {imag_bits, real_bits, imag_bits, real_bits}, 1'b0);

      // RUN is cleared once channel 7 of the first block is in, which lands while the first
      // frame runs, after the refill of bank 1 has started and before that of bank 2. The
      // frame must still get banks 2 and 3 and end, so STATUS bit 1 must fall with RUN clear.
      if (epoch == 0 && index == 7) begin
        put_write(ADDR_CONTROL, 32'h0);
        put_stimulus(KIND_WAIT_QUIET, 8'd0, 64'(QUIET_LIMIT));
        put_write(ADDR_CONTROL, 32'h1);
      end
    end

    // expected output, marked for the two blocks whose history reaches back before the reset
    for (int index = 0; index < 4 * level_blocks[epoch]; index++) begin
      block = 1 + index / 4;
      dm_block = index % 4;
      level_sums(block, offsets[dm_block], sums);
      put_expected(KIND_BLOCK, 8'(dm_block), {63'd0, block <= 2});
      for (int beat_index = 0; beat_index < BLOCK_BEATS; beat_index++) begin
        d = beat_index / 12;
        t = 4 * (beat_index % 12);
        put_expected(KIND_OUT_BEAT, 8'd0, {16'(sums[d][t + 3]), 16'(sums[d][t + 2]), 16'(sums[d][t + 1]), 16'(sums[d][t])});
      end
    end
  endtask

  task automatic build_level_case();
    for (int i = 0; i < STIM_DEPTH; i++)
      stim_mem[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_mem[i] = '0;
    for (int epoch = 0; epoch < LEVEL_EPOCHS; epoch++) begin
      if (epoch > 0) begin
        put_stimulus(KIND_WAIT_DRAIN, 8'd0, 64'd0);
        put_stimulus(KIND_CORE_RESET, 8'd0, 64'd0);
        put_expected(KIND_EPOCH, 8'd0, 64'd0);
      end
      add_level_epoch(epoch);
    end
    put_stimulus(KIND_END, 8'd0, 64'd0);
    put_expected(KIND_END, 8'd0, 64'd0);
    $display("constant levels: %0d stimulus and %0d expected records built", stim_count, expect_count);
  endtask

  // OUTPUT CHECK
  bit     monitor_armed = 1'b0;
  int     out_epoch = 0;
  int     out_blocks = 0;
  int     out_beat = 0;
  int     out_total_blocks = 0;
  longint out_total_beats = 0;
  bit [MAX_CANDIDATES-1:0] out_alive = '0;
  string  out_miss [MAX_CANDIDATES];
  longint out_reach [MAX_CANDIDATES];     // beats that the candidate matched

  function automatic string candidate_name(input int epoch, input int c);
    if (candidate_variant[epoch][c] < 0)
      return "the listed blocks";
    return $sformatf("variant %0d", candidate_variant[epoch][c]);
  endfunction

  task automatic start_epoch(input int epoch);
    out_epoch = epoch;
    out_blocks = 0;
    out_beat = 0;
    out_alive = '0;
    if (epoch < expect_epochs)
      for (int c = 0; c < candidate_count[epoch]; c++) begin
        out_alive[c] = 1'b1;
        out_reach[c] = 0;
      end
  endtask

  task automatic next_epoch();
    if (out_beat != 0)
      $display("[%0.3f ns] reset cut block %0d of epoch %0d after %0d beats", $realtime, out_blocks, out_epoch, out_beat);
    start_epoch(out_epoch + 1);
  endtask

  function automatic bit epoch_drained();
    if (out_epoch >= expect_epochs)
      return 1'b1;
    if (out_beat != 0)
      return 1'b0;
    for (int c = 0; c < candidate_count[out_epoch]; c++)
      if (out_alive[c] && candidate_length[out_epoch][c] == out_blocks)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_output_beat(input logic [63:0] data, input logic last, input logic user);
    int header;
    logic [79:0] record;
    logic expect_last;
    logic expect_user;
    if (!monitor_armed)
      fail($sformatf("output beat %h while no vectors are played", data));
    if (out_epoch >= expect_epochs)
      fail($sformatf("output beat %h in epoch %0d, which the expected file does not list", data, out_epoch));
    for (int c = 0; c < candidate_count[out_epoch]; c++) begin
      if (out_alive[c]) begin
        if (out_blocks >= candidate_length[out_epoch][c]) begin
          out_alive[c] = 1'b0;
          out_reach[c] = out_total_beats;
          out_miss[c] = $sformatf("got beat %0d of block %0d, but only %0d blocks are listed (tdata %h tlast %b tuser %b)",
                                  out_beat, out_blocks, candidate_length[out_epoch][c], data, last, user);
        end else begin
          header = candidate_block[out_epoch][c][out_blocks];
          record = expect_mem[header + 1 + out_beat];
          expect_last = (out_beat == BLOCK_BEATS - 1);
          expect_user = expect_mem[header][0];
          if (data !== record[63:0] || last !== expect_last || user !== expect_user) begin
            out_alive[c] = 1'b0;
            out_reach[c] = out_total_beats;
            out_miss[c] = $sformatf("block %0d (DM block %0d), beat %0d: expected tdata %h tlast %b tuser %b, got tdata %h tlast %b tuser %b",
                                    out_blocks, expect_mem[header][65:64], out_beat, record[63:0], expect_last, expect_user,
                                    data, last, user);
          end
        end
      end
    end
    if (out_alive == '0) begin
      int best;
      best = 0;
      for (int c = 0; c < candidate_count[out_epoch]; c++) begin
        $display("  %s: %s", candidate_name(out_epoch, c), out_miss[c]);
        if (out_reach[c] > out_reach[best])
          best = c;
      end
      fail($sformatf("output mismatch in epoch %0d, against %s: %s", out_epoch, candidate_name(out_epoch, best), out_miss[best]));
    end
    out_total_beats++;
    out_beat++;
    if (out_beat == BLOCK_BEATS) begin
      out_beat = 0;
      out_blocks++;
      out_total_blocks++;
    end
    note_progress();
  endtask

  // OUTPUT PORT
  bit          held_valid = 1'b0;
  logic [63:0] held_data = '0;
  logic        held_last = 1'b0;
  logic        held_user = 1'b0;
  bit          held_rst_n = 1'b0;
  int          release_edges = 0;
  int          reset_edges = 0;       // clk edges since rst_n fell
  int          stall_phase = 0;      // 0 before the long stall, 1 in it, 2 after it
  int          stall_left = 0;
  int          burst_left = 0;
  longint      stall_from = 0;
  longint      input_held = 0;       // cycles of the long stall with an input beat held back

  function automatic logic next_output_ready();
    case (ready_mode)
      READY_ALWAYS:
        return 1'b1;
      READY_LIGHT:
        return ($urandom_range(0, 7) != 0);
      default: begin
        if (stall_phase == 1)
          return 1'b0;
        if (stall_phase == 0)
          return 1'b1;
        if (burst_left > 0) begin
          burst_left--;
          return 1'b0;
        end
        if ($urandom_range(0, 999) == 0)
          burst_left = $urandom_range(100, 2000);
        return ($urandom_range(0, 2) != 0);
      end
    endcase
  endfunction

  always @(posedge clk) begin
    if (checks_on && !failed) begin

      // input side in and after a core reset; the synchronizer takes up to three edges to reach the port
      if (!rst_n && s_axis_tready && reset_edges >= SYNC_EDGES)
        fail({"s_axis_tready is 1 while rst_n is low (", player_state, ")"});
      if (rst_n && release_edges < TRACE_EDGES && s_axis_tready)
        fail($sformatf("s_axis_tready is 1 at clk edge %0d after rst_n rose, before the partitions can be out of reset",
                       release_edges + 1));

      // output held until accepted
      if (held_valid && rst_n && held_rst_n) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before the beat was accepted");
        if (m_axis_tdata !== held_data || m_axis_tlast !== held_last || m_axis_tuser !== held_user)
          fail($sformatf("output beat changed before it was accepted: tdata %h tlast %b tuser %b became %h %b %b",
                         held_data, held_last, held_user, m_axis_tdata, m_axis_tlast, m_axis_tuser));
      end

      if (m_axis_tvalid && m_axis_tready)
        check_output_beat(m_axis_tdata, m_axis_tlast, m_axis_tuser);

      // watchdog
      if (cycle - progress_cycle > STALL_LIMIT)
        fail($sformatf("no progress for %0d cycles (%s; epoch %0d, %0d blocks and %0d beats received in it)",
                       STALL_LIMIT, player_state, out_epoch, out_blocks, out_beat));
      if (cycle > CYCLE_LIMIT)
        fail($sformatf("run longer than %0d cycles (%s)", CYCLE_LIMIT, player_state));
    end

    held_valid = m_axis_tvalid && !m_axis_tready;
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;
    held_user = m_axis_tuser;
    held_rst_n = rst_n;
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (!rst_n)
      release_edges = 0;
    else if (release_edges < TRACE_EDGES)
      release_edges++;

    // long stall once the first block is under way
    if (ready_mode == READY_STALL) begin
      if (stall_phase == 0 && out_total_beats >= 200) begin
        stall_phase = 1;
        stall_left = STALL_CYCLES;
        stall_from = cycle;
      end else if (stall_phase == 1) begin
        stall_left--;
        if (s_axis_tvalid && !s_axis_tready)
          input_held++;
        if (stall_left == 0) begin
          stall_phase = 2;
          $display("[%0.3f ns] m_axis_tready held low for %0d cycles, s_axis_tready held the input back for %0d of them",
                   $realtime, cycle - stall_from, input_held);
        end
      end
    end
    m_axis_tready <= next_output_ready();
  end

  // REGISTER SHADOW
  logic [31:0] shadow [64];
  bit          shadow_unknown [64];   // a static write whose outcome depends on frames still running
  bit          run_was_set = 1'b0;    // RUN has been 1 since the last core reset
  bit          error_known = 1'b1;

  function automatic int word_of(input logic [15:0] address);
    if (address[15:8] != 8'h00)
      return -1;
    return int'(address[7:2]);
  endfunction

  function automatic bit is_mapped(input int word);
    return (word >= 0 && word <= 5) || (word >= 8 && word <= 27) || (word >= 32 && word <= 39);
  endfunction

  function automatic bit is_static(input int word);
    return word == 4 || (word >= 8 && word <= 23);
  endfunction

  function automatic bit is_writable(input int word);
    return word == 1 || word == 3 || word == 4 || word == 5 || (word >= 8 && word <= 27) || (word >= 32 && word <= 39);
  endfunction

  function automatic logic [31:0] clamp_offsets(input logic [31:0] data);
    logic [31:0] value;
    value = '0;
    for (int c = 0; c < 4; c++) begin
      if (data[5 * c +: 5] > OFFSET_LIMIT)
        value[5 * c +: 5] = 5'(OFFSET_LIMIT);
      else
        value[5 * c +: 5] = data[5 * c +: 5];
    end
    return value;
  endfunction

  function automatic bit shadow_run();
    return shadow[1][0];
  endfunction

  task automatic shadow_reset();
    for (int word = 0; word < 64; word++) begin
      shadow[word] = '0;
      shadow_unknown[word] = 1'b0;
    end
    shadow[0] = ID_VALUE;
    run_was_set = 1'b0;
  endtask

  // The value that a write leaves in its register, for the registers that keep it.
  function automatic logic [31:0] written_value(input int word, input logic [31:0] data);
    if (word == 1)
      return data & 32'h1;
    if (word == 3 || word == 5)
      return '0;
    if (word == 4)
      return data & 32'h1F;
    if (word >= 32 && word <= 39)
      return clamp_offsets(data);
    return data;
  endfunction

  task automatic shadow_write(input logic [15:0] address, input logic [31:0] data);
    int word;
    word = word_of(address);
    if (!is_mapped(word) || !is_writable(word))
      return;
    if (is_static(word) && shadow_run()) begin
      shadow[3] = shadow[3] | ERROR_STATIC;
    end else if (is_static(word) && run_was_set) begin
      // A frame or refill may still run after RUN is cleared, and the write is then refused.
      shadow[word] = written_value(word, data);
      shadow_unknown[word] = 1'b1;
      error_known = 1'b0;
    end else begin
      shadow[word] = written_value(word, data);
      shadow_unknown[word] = 1'b0;
    end
    if (word == 1 && data[0])
      run_was_set = 1'b1;
  endtask

  // Expected read value and the bits that are known.
  task automatic shadow_read(input logic [15:0] address, output logic [31:0] value, output logic [31:0] mask);
    int word;
    word = word_of(address);
    value = '0;
    mask = '1;
    if (!is_mapped(word))
      return;
    value = shadow[word];
    if (shadow_unknown[word])
      mask = '0;
    // STATUS bits 7:1 follow frames, refills, the input and the chirp copies
    if (word == 2) begin
      value = {31'd0, shadow_run()};
      mask = 32'hFFFF_FF01;
    end
    if (word == 5) begin
      value = '0;
      mask = 32'hFFFF_0000;
    end
    if (word == 3 && !error_known) begin
      value = '0;
      mask = 32'hFFF0_0000;
    end
  endtask

  // REGISTER HOST
  bit          host_busy = 1'b0;
  bit          host_acked = 1'b0;
  bit          host_reading = 1'b0;
  int          host_hold = 0;
  logic [31:0] host_rdata = '0;

  task automatic host_idle_junk();
    reg_write = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
  endtask

  // Called at a drive point.
  task automatic host_start(input bit write, input logic [15:0] address, input logic [31:0] data);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    host_busy = 1'b1;
    host_acked = 1'b0;
    host_reading = !write;
    host_hold = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 3) : 0;
  endtask

  // One reg_clk cycle of a transfer: sample at the edge, drive after it.
  task automatic host_step();
    bit drop;
    @(posedge reg_clk);
    drop = 1'b0;
    if (!host_busy)
      return;
    if (!host_acked && reg_ack) begin
      host_acked = 1'b1;
      host_rdata = reg_rdata;
    end
    if (host_acked && reg_req) begin
      if (host_hold == 0)
        drop = 1'b1;
      else
        host_hold--;
    end else if (host_acked && !reg_ack) begin
      host_busy = 1'b0;
    end
    reg_drive_point();
    if (drop) begin
      reg_req = 1'b0;
      host_idle_junk();
    end
  endtask

  // A reset has cut the transfer: the host gives it up.
  task automatic host_abandon();
    reg_req = 1'b0;
    host_busy = 1'b0;
  endtask

  task automatic host_finish(input string what);
    int waited;
    waited = 0;
    while (host_busy) begin
      host_step();
      waited++;
      if (waited > REG_TIMEOUT)
        fail($sformatf("register %s was not completed within %0d reg_clk cycles (reg_ack %b)", what, waited, reg_ack));
    end
    note_progress();
  endtask

  task automatic host_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                               output logic [31:0] rdata);
    @(posedge reg_clk);
    reg_drive_point();
    host_start(write, address, data);
    host_finish($sformatf("%s of %h", write ? "write" : "read", address));
    rdata = host_rdata;
  endtask

  task automatic reg_write_checked(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    host_transfer(1'b1, address, data, unused);
    shadow_write(address, data);
  endtask

  task automatic reg_read_checked(input logic [15:0] address, input string context_text);
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] rdata;
    host_transfer(1'b0, address, 32'h0, rdata);
    shadow_read(address, value, mask);
    if ((rdata & mask) !== (value & mask))
      fail($sformatf("%s: read of %h gave %h, expected %h (bits %h)", context_text, address, rdata, value & mask, mask));
  endtask

  // REGISTER PORT RULES
  bit          ack_before = 1'b0;
  bit          resets_before = 1'b0;
  logic [31:0] rdata_before = '0;
  int          reg_reset_edges = 0;   // reg_clk edges since a reset pin fell
  bit          req_before = 1'b0;

  always @(posedge reg_clk) begin
    if (reg_checks_on && !failed) begin
      if ((!rst_n || !reg_rst_n) && reg_ack && reg_reset_edges >= SYNC_EDGES)
        fail($sformatf("reg_ack is 1 while a reset is asserted (rst_n %b, reg_rst_n %b; %s)", rst_n, reg_rst_n, player_state));
      if (reg_ack && !ack_before && !req_before)
        fail("reg_ack rose with no request");
      if (!reg_ack && ack_before && reg_req && resets_before && rst_n && reg_rst_n)
        fail("reg_ack fell while reg_req was still 1");
      if (reg_ack && ack_before && host_reading && reg_rdata !== rdata_before)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was 1 after a read", rdata_before, reg_rdata));
    end
    ack_before = reg_ack;
    req_before = reg_req;
    reg_reset_edges = (rst_n && reg_rst_n) ? 0 : reg_reset_edges + 1;
    resets_before = rst_n && reg_rst_n;
    rdata_before = reg_rdata;
  end

  // RESETS
  bit core_reset_active = 1'b0;
  bit reg_reset_active = 1'b0;
  int port_hold = 0;          // stimulus steps that keep the cut trials off the register port
  bit trial_running = 1'b0;

  task automatic reset_length_check(input real length_ns, input real minimum_ns, input string which);
    if (length_ns < minimum_ns)
      fail($sformatf("stimulus asks for %s low for %0.1f ns, under the minimum of %0.1f ns", which, length_ns, minimum_ns));
  endtask

  // Both resets asserted together, each released after its own length.
  task automatic pulse_resets(input bit core, input real core_ns, input bit port, input real port_ns);
    real first;
    if (core)
      rst_n = 1'b0;
    if (port)
      reg_rst_n = 1'b0;
    host_abandon();
    if (core && port) begin
      first = (core_ns < port_ns) ? core_ns : port_ns;
      #(first);
      if (core_ns <= port_ns)
        rst_n = 1'b1;
      if (port_ns <= core_ns)
        reg_rst_n = 1'b1;
      #((core_ns < port_ns) ? port_ns - first : core_ns - first);
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
    end else if (core) begin
      #(core_ns);
      rst_n = 1'b1;
    end else begin
      #(port_ns);
      reg_rst_n = 1'b1;
    end
    if (core)
      shadow_reset();
    note_progress();
  endtask

  // INPUT PORT
  int     track_state = TRACK_DISCARD;
  int     track_channel = 0;
  int     track_blocks = 0;
  int     track_beat = 0;
  int     track_user = 0;
  longint track_first_cycle = 0;
  bit     track_have_start = 1'b0;
  int     track_start_channel = 0;
  int     track_start_block = 0;
  longint track_start_cycle = 0;
  longint frame_cycles = 0;
  int     frame_intervals = 0;
  int     beats_accepted = 0;
  bit     no_gap_next = 1'b0;
  longint accept_cycle = 0;

  // Segment starts of channels 0 and 4, after the first sub-band block since reset.
  task automatic note_segment_start(input int channel, input longint first_cycle);
    if (channel != 0 && channel != 4)
      return;
    if (track_have_start && track_start_channel != channel && track_start_block >= 2) begin
      frame_intervals++;
      if (first_cycle - track_start_cycle > frame_cycles)
        frame_cycles = first_cycle - track_start_cycle;
    end
    track_have_start = 1'b1;
    track_start_channel = channel;
    track_start_block = track_blocks;
    track_start_cycle = first_cycle;
  endtask

  // Segment order as the input distributor sees it, for the frame measurement.
  task automatic track_input_beat(input logic last, input logic [2:0] user);
    int expected;
    track_beat++;
    if (track_beat == 1) begin
      track_user = int'(user);
      track_first_cycle = accept_cycle;
    end
    if (!last && track_beat != SEGMENT_BEATS)
      return;
    if (track_state == TRACK_DISCARD) begin
      if (last) begin
        track_state = TRACK_WAIT;
        track_beat = 0;
      end
      return;
    end
    expected = (track_state == TRACK_WAIT) ? 0 : track_channel;
    if (last && track_beat == SEGMENT_BEATS && track_user == expected) begin
      if (track_user == 0)
        track_blocks++;
      track_state = TRACK_TAKE;
      track_channel = (track_user + 1) % 8;
      note_segment_start(track_user, track_first_cycle);
    end else begin
      track_state = last ? TRACK_WAIT : TRACK_DISCARD;
    end
    if (last)
      track_beat = 0;
  endtask

  task automatic input_idle_junk();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = {$urandom, $urandom};
    s_axis_tlast = 1'($urandom);
    s_axis_tuser = 3'($urandom);
  endtask

  // Called at a drive point; returns at the drive point after the edge that accepts the beat.
  task automatic send_beat(input logic [63:0] data, input logic last, input logic [2:0] user);
    int gap;
    gap = 0;
    if (input_gaps == GAPS_LIGHT && !no_gap_next && $urandom_range(0, 15) == 0)
      gap = $urandom_range(1, 6);
    no_gap_next = 1'b0;
    repeat (gap) begin
      input_idle_junk();
      clk_drive_point();
    end
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tuser = user;
    do
      @(posedge clk);
    while (!(s_axis_tvalid && s_axis_tready));
    accept_cycle = cycle;
    #(clk_period_ns * 0.35);
    input_idle_junk();
    beats_accepted++;
    track_input_beat(last, user);
    note_progress();
  endtask

  // STIMULUS PLAYER
  int          seg_left = 0;
  int          seg_beat = 0;
  int          seg_last_at = 0;
  logic [2:0]  seg_channel = '0;
  int          seg_count = 0;

  task automatic wait_resets_done();
    if (core_reset_active || reg_reset_active) begin
      wait (!core_reset_active && !reg_reset_active);
      clk_drive_point();
    end
  endtask

  task automatic acquire_port();
    port_hold++;
    if (trial_running)
      wait (!trial_running);
  endtask

  task automatic release_port();
    port_hold--;
  endtask

  // A reset record starts at an asynchronous point, or together with the other reset when
  // that is still asserted (a CORE_RESET and a REG_RESET in a row assert both at once). The
  // stimulus goes on during the reset, so the next beat is offered while rst_n is low.
  task automatic play_core_reset(input real length_ns);
    if (core_reset_active)
      wait_resets_done();
    acquire_port();
    reset_length_check(length_ns, CORE_RESET_NS, "rst_n");
    input_idle_junk();
    if (!reg_reset_active) begin
      @(posedge reg_clk);
      async_point(6);
    end
    rst_n = 1'b0;
    host_abandon();
    reg_slip_wanted = 1'b1;
    core_reset_active = 1'b1;
    track_state = TRACK_DISCARD;
    track_blocks = 0;
    track_have_start = 1'b0;
    no_gap_next = 1'b1;
    fork
      begin
        #(length_ns);
        rst_n = 1'b1;
        shadow_reset();
        next_epoch();
        core_reset_active = 1'b0;
        release_port();
        note_progress();
      end
    join_none
  endtask

  task automatic play_reg_reset(input real length_ns);
    if (reg_reset_active)
      wait_resets_done();
    acquire_port();
    reset_length_check(length_ns, REG_RESET_NS, "reg_rst_n");
    if (!core_reset_active) begin
      input_idle_junk();
      @(posedge reg_clk);
      async_point(6);
    end
    reg_rst_n = 1'b0;
    host_abandon();
    reg_slip_wanted = 1'b1;
    reg_reset_active = 1'b1;
    fork
      begin
        #(length_ns);
        reg_rst_n = 1'b1;
        reg_reset_active = 1'b0;
        release_port();
        note_progress();
      end
    join_none
  endtask

  task automatic play_register(input logic [79:0] record, input int index);
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] rdata;
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] known;
    address = record[47:32];
    data = record[31:0];
    acquire_port();
    if (record[79:72] == KIND_WRITE) begin
      player_state = $sformatf("stimulus record %0d, write of %h to %h", index, data, address);
      host_transfer(1'b1, address, data, rdata);
      shadow_write(address, data);
    end else begin
      player_state = $sformatf("stimulus record %0d, read of %h", index, address);
      host_transfer(1'b0, address, 32'h0, rdata);
      case (record[71:64])
        8'd0: mask = '1;
        8'd1: mask = 32'h0000_FFFF;
        8'd2: mask = '0;
        default: fail($sformatf("stimulus record %0d: READ with the unknown compare code %0d", index, record[71:64]));
      endcase
      if ((rdata & mask) !== (data & mask))
        fail($sformatf("stimulus record %0d: read of %h gave %h, expected %h (bits %h)", index, address, rdata, data & mask, mask));
      shadow_read(address, value, known);
      if (((data ^ value) & mask & known) != 0)
        $display("note: stimulus record %0d expects %h from %h, where the register map gives %h (bits %h)",
                 index, data & mask, address, value & known, known);
    end
    release_port();
    clk_drive_point();
  endtask

  task automatic wait_output(input longint blocks);
    while (out_total_blocks < blocks)
      @(posedge clk);
    #(clk_period_ns * 0.35);
  endtask

  task automatic wait_drain();
    while (!epoch_drained())
      @(posedge clk);
    #(clk_period_ns * 0.35);
  endtask

  // Reads STATUS after RUN has been cleared until bit 1 falls. The first read must still see
  // a frame or a refill running, or the clear came too late to test anything.
  task automatic wait_quiet(input longint limit);
    logic [31:0] status;
    longint      cleared_cycle;
    int          reads;
    acquire_port();
    cleared_cycle = cycle;
    reads = 0;
    do begin
      host_transfer(1'b0, ADDR_STATUS, 32'h0, status);
      reads++;
      if (status[0])
        fail($sformatf("STATUS reads %h after RUN was cleared: RUN is still 1", status));
      if (reads == 1 && !status[1])
        fail($sformatf("STATUS reads %h right after RUN was cleared: no frame or refill was running", status));
      if (status[1] && cycle - cleared_cycle > limit)
        fail($sformatf("STATUS bit 1 is still 1 %0d cycles after RUN was cleared, over the bound of %0d (%0d reads)",
                       cycle - cleared_cycle, limit, reads));
    end while (status[1]);
    $display("[%0.3f ns] STATUS bit 1 fell %0d cycles after RUN was cleared (%0d reads, bound %0d)",
             $realtime, cycle - cleared_cycle, reads, limit);
    release_port();
    clk_drive_point();
  endtask

  task automatic play_stimulus();
    int index;
    logic [79:0] record;
    logic [7:0] kind;
    index = 0;
    forever begin
      if (index >= STIM_DEPTH)
        fail("stimulus file has no END record");
      record = stim_mem[index];
      kind = record[79:72];
      if (kind != KIND_BEAT && kind != KIND_SEGMENT && kind != KIND_CORE_RESET && kind != KIND_REG_RESET)
        wait_resets_done();
      case (kind)
        KIND_SEGMENT: begin
          if (seg_left != 0)
            fail($sformatf("stimulus record %0d: segment starts %0d beats before the last one ended", index, seg_left));
          seg_left = int'(record[8:0]);
          seg_last_at = int'(record[24:16]);
          seg_channel = record[66:64];
          seg_beat = 0;
          seg_count++;
          if (seg_left == 0 || seg_last_at > seg_left)
            fail($sformatf("stimulus record %0d: segment of %0d beats with tlast on beat %0d", index, seg_left, seg_last_at));
          player_state = $sformatf("stimulus record %0d, segment %0d of channel %0d", index, seg_count, seg_channel);
        end
        KIND_BEAT: begin
          if (seg_left == 0)
            fail($sformatf("stimulus record %0d: beat outside a segment", index));
          seg_beat++;
          seg_left--;
          if (seg_beat == 1)
            send_beat(record[63:0], seg_beat == seg_last_at, seg_channel);
          else
            send_beat(record[63:0], seg_beat == seg_last_at, 3'($urandom));
        end
        KIND_WRITE,
        KIND_READ:
          play_register(record, index);
        KIND_CORE_RESET: begin
          player_state = $sformatf("stimulus record %0d, core reset", index);
          play_core_reset((record[15:0] == 16'd0) ? CORE_RESET_NS : real'(record[15:0]));
        end
        KIND_REG_RESET: begin
          player_state = $sformatf("stimulus record %0d, register port reset", index);
          play_reg_reset((record[15:0] == 16'd0) ? REG_RESET_NS : real'(record[15:0]));
        end
        KIND_WAIT_OUT: begin
          player_state = $sformatf("stimulus record %0d, waiting for %0d output blocks", index, record[63:0]);
          wait_output(longint'(record[63:0]));
        end
        KIND_IDLE: begin
          player_state = $sformatf("stimulus record %0d, idle", index);
          repeat (record[31:0]) begin
            @(posedge clk);
            note_progress();
          end
          #(clk_period_ns * 0.35);
        end
        KIND_WAIT_DRAIN: begin
          player_state = $sformatf("stimulus record %0d, waiting for the blocks of epoch %0d", index, out_epoch);
          wait_drain();
        end
        KIND_WAIT_QUIET: begin
          player_state = $sformatf("stimulus record %0d, waiting for STATUS bit 1 to fall with RUN clear", index);
          wait_quiet(longint'(record[63:0]));
        end
        KIND_END: begin
          if (seg_left != 0)
            fail($sformatf("stimulus ends %0d beats into a segment", seg_beat));
          return;
        end
        default:
          fail($sformatf("stimulus record %0d has the unknown kind %h", index, kind));
      endcase
      index++;
    end
  endtask

  // CUT TRANSFERS
  int transfer_cycles = 0;
  int trials_done = 0;
  int trials_acked = 0;
  bit trials_on = 1'b0;

  task automatic measure_transfer();
    int edges;
    @(posedge reg_clk);
    reg_drive_point();
    host_start(1'b0, ADDR_ID, 32'h0);
    edges = 0;
    while (host_busy) begin
      host_step();
      edges++;
      if (edges > REG_TIMEOUT)
        fail("register read of ID was not completed");
    end
    if (host_rdata !== ID_VALUE)
      fail($sformatf("ID read %h, expected %h", host_rdata, ID_VALUE));
    transfer_cycles = edges;
    $display("an undisturbed register read takes %0d reg_clk cycles", edges);
  endtask

  function automatic logic [15:0] random_register(input bit for_write, input bit during_traffic);
    int word;
    forever begin
      word = $urandom_range(0, 41);
      if (word >= 40) begin
        if (!for_write)
          return (word == 40) ? 16'h0014 : 16'h00A4;
      end else if (is_mapped(word)) begin
        if (for_write && !is_writable(word))
          continue;
        if (for_write && is_static(word) && shadow_run())
          continue;
        if (during_traffic && word == 3)
          continue;
        return 16'(word * 4);
      end
    end
  endfunction

  task automatic randomize_registers();
    reg_write_checked(ADDR_CONTROL, 32'h0);
    reg_write_checked(ADDR_DET_SHIFT, $urandom);
    for (int c = 0; c < 8; c++) begin
      reg_write_checked(ADDR_CHAN_C2 + 16'(4 * c), $urandom);
      reg_write_checked(ADDR_CHAN_C3 + 16'(4 * c), $urandom);
    end
    for (int k = 0; k < 4; k++) begin
      reg_write_checked(ADDR_OFFSET + 16'(8 * k), $urandom);
      reg_write_checked(ADDR_DM_CONST + 16'(4 * k), $urandom);
      reg_write_checked(ADDR_OFFSET + 16'(8 * k) + 16'd4, $urandom);
    end
    reg_write_checked(ADDR_CONTROL, $urandom);
    if (shadow_run())
      reg_write_checked(ADDR_CHAN_C3 + 16'(4 * $urandom_range(0, 7)), $urandom);
  endtask

  // One transfer cut by a reset in reg_clk cycle cut_cycle of the transfer, followed by a
  // transfer in the first reg_clk cycle after the reset ends.
  task automatic cut_trial(input int reset_kind, input bit write, input int cut_cycle, input bit during_traffic);
    logic [15:0] target;
    logic [15:0] scratch;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] mask;
    logic [31:0] data;
    logic [31:0] rdata;
    logic [31:0] scratch_data;
    bit          acked;
    bit          core;
    bit          write_first;
    real         core_ns;
    real         port_ns;
    int          word;
    string       label;

    core = (reset_kind != RESET_REG);
    target = random_register(write, during_traffic);
    word = word_of(target);
    if (core && write && $urandom_range(0, 1) == 0 && !(is_static(word) && shadow_run()))
      reg_write_checked(target, $urandom);
    shadow_read(target, old_value, mask);
    data = $urandom;
    new_value = written_value(word, data);
    label = $sformatf("%s cut in reg_clk cycle %0d of a %s of %h",
                      (reset_kind == RESET_REG) ? "reg_rst_n" : (reset_kind == RESET_CORE) ? "rst_n" : "rst_n and reg_rst_n",
                      cut_cycle, write ? "write" : "read", target);

    // transfer and its cut
    @(posedge reg_clk);
    reg_drive_point();
    host_start(write, target | 16'($urandom_range(0, 3)), data);
    for (int c = 0; c < cut_cycle; c++)
      host_step();
    acked = host_acked;
    if (acked && !write && (host_rdata & mask) !== (old_value & mask))
      fail($sformatf("%s: read gave %h before the reset, expected %h", label, host_rdata, old_value & mask));
    core_ns = CORE_RESET_NS;
    port_ns = (reset_kind == RESET_BOTH && cut_cycle % 2 == 1) ? CORE_RESET_NS : REG_RESET_NS;
    reg_slip_wanted = 1'b1;
    async_point(6);
    pulse_resets(core, core_ns, reset_kind != RESET_CORE, port_ns);

    // request with the release or right after the next edge
    write_first = (trials_done % 2 == 1) && !during_traffic;
    scratch = (target == ADDR_OFFSET + 16'd28) ? ADDR_OFFSET + 16'd24 : ADDR_OFFSET + 16'd28;
    scratch_data = $urandom;
    if ($urandom_range(0, 1) == 0) begin
      @(posedge reg_clk);
      reg_drive_point();
    end
    if (write_first) begin
      host_start(1'b1, scratch, scratch_data);
      host_finish({label, ", then a write in the first cycle after it"});
      shadow_write(scratch, scratch_data);
      host_transfer(1'b0, target, 32'h0, rdata);
    end else begin
      host_start(1'b0, target, 32'h0);
      host_finish({label, ", then a read in the first cycle after it"});
      rdata = host_rdata;
    end

    // effect of the cut transfer
    if (core) begin
      shadow_read(target, old_value, mask);
      if ((rdata & mask) !== (old_value & mask))
        fail($sformatf("%s: read back %h after the core reset, expected the reset value %h", label, rdata, old_value & mask));
    end else if (write && is_mapped(word) && is_writable(word)) begin
      if (word == 3) begin
        mask = '1;
        if (!error_known)
          mask = 32'hFFF0_0000;
      end
      if (acked && (rdata & mask) !== (new_value & mask))
        fail($sformatf("%s: the write was acknowledged, but %h reads %h, not %h", label, target, rdata, new_value));
      if ((rdata & mask) !== (new_value & mask) && (rdata & mask) !== (old_value & mask))
        fail($sformatf("%s: %h reads %h, neither the old %h nor the new %h", label, target, rdata, old_value, new_value));
      if ((rdata & mask) === (new_value & mask))
        shadow_write(target, data);
    end else if ((rdata & mask) !== (old_value & mask)) begin
      fail($sformatf("%s: %h reads %h after the reset, expected %h", label, target, rdata, old_value & mask));
    end
    if (write_first)
      reg_read_checked(scratch, {label, ", scratch register"});
    trials_done++;
    if (acked)
      trials_acked++;
    note_progress();
  endtask

  task automatic cut_trials(input int reset_kind);
    int last;
    last = transfer_cycles + 2;
    for (int write = 0; write < 2; write++)
      for (int cut = 0; cut <= last; cut++) begin
        player_state = $sformatf("cut trial %0d", trials_done);
        cut_trial(reset_kind, write[0], cut, 1'b0);
        if (reset_kind == RESET_BOTH)
          cut_trial(RESET_CORE, write[0], cut, 1'b0);
      end
    $display("%0d cut transfers, %0d of them acknowledged before the reset", trials_done, trials_acked);
  endtask

  // Register port resets cutting reads while the stimulus plays.
  task automatic background_trials();
    int cut;
    cut = 0;
    while (trials_on) begin
      @(posedge reg_clk);
      if (trials_on && port_hold == 0 && !core_reset_active && !reg_reset_active) begin
        trial_running = 1'b1;
        cut_trial(RESET_REG, 1'b0, cut, 1'b1);
        trial_running = 1'b0;
        cut = (cut + 1) % (transfer_cycles + 3);
        repeat ($urandom_range(5, 40))
          @(posedge reg_clk);
      end
    end
  endtask

  // REGISTER MAP CHECK
  task automatic check_all_registers(input string context_text);
    for (int word = 0; word < 40; word++)
      if (is_mapped(word))
        reg_read_checked(16'(word * 4), context_text);
  endtask

  // The stimulus file covers reset values, unmapped reads and the static and offset rules.
  // This adds writes through every byte address, followed by a full image.
  task automatic check_register_map();
    logic [15:0] unmapped [8];
    logic [15:0] address;
    logic [31:0] data;

    player_state = "register map";
    unmapped = '{16'h0018, 16'h001C, 16'h0074, 16'h0078, 16'h00A4, 16'h0104, 16'h4008, 16'hFFFC};

    // writes through byte addresses, mixed with writes that must change nothing
    for (int word = 0; word < 40; word++) begin
      if (is_mapped(word) && is_writable(word) && word != 3) begin
        address = 16'(word * 4) | 16'($urandom_range(0, 3));
        reg_write_checked(address, (word == 1) ? 32'hFFFF_FFFE : $urandom);
        if (word % 5 == 0)
          reg_write_checked(unmapped[word % 8] | 16'($urandom_range(0, 3)), $urandom);
      end
    end
    reg_write_checked(ADDR_ID, $urandom);
    reg_write_checked(ADDR_STATUS, $urandom);
    check_all_registers("after writes through byte addresses");

    // every offset value in every field
    for (int value = 0; value < 32; value += 4) begin
      data = $urandom;
      for (int c = 0; c < 4; c++)
        data[5 * c +: 5] = 5'(value + c);
      address = ADDR_OFFSET + 16'(4 * (value / 4));
      reg_write_checked(address, data);
      reg_read_checked(address | 16'($urandom_range(0, 3)), "offset fields");
    end

    // static writes while RUN is 1, through byte addresses
    reg_write_checked(ADDR_CONTROL | 16'd3, 32'h0000_0001);
    reg_read_checked(ADDR_STATUS, "RUN set");
    reg_write_checked(ADDR_DET_SHIFT | 16'd2, $urandom);
    reg_write_checked(ADDR_CHAN_C3 + 16'd20 | 16'd1, $urandom);
    reg_write_checked(ADDR_DM_CONST + 16'd8 | 16'd3, $urandom);
    reg_read_checked(ADDR_ERROR, "static writes while RUN is 1");
    reg_read_checked(ADDR_DET_SHIFT, "static write while RUN is 1");
    reg_read_checked(ADDR_CHAN_C3 + 16'd20, "static write while RUN is 1");
    reg_read_checked(ADDR_DM_CONST + 16'd8, "DM_CONST write while RUN is 1");
    reg_write_checked(ADDR_ERROR | 16'd1, 32'h0);
    reg_read_checked(ADDR_ERROR, "ERROR cleared by a write");
    reg_write_checked(ADDR_CONTROL, 32'h0);
  endtask

  // TEST SELECTION
  task automatic configure_test();
    input_gaps = GAPS_LIGHT;
    ready_mode = READY_LIGHT;
    case (test_name)
      "workload": begin
        input_gaps = GAPS_NONE;
        ready_mode = READY_ALWAYS;
        measure_frames = 1'b1;
      end
      "dm_rewrite": begin
        input_gaps = GAPS_NONE;
        ready_mode = READY_ALWAYS;
      end
      "stall":
        ready_mode = READY_STALL;
      "levels",
      "reset_core",
      "reset_reg",
      "reset_both",
      "order",
      "pulse",
      "regs": ;
      default:
        fail({"unknown test '", test_name, "'"});
    endcase
  endtask

  // MAIN SEQUENCE
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    void'($value$plusargs("cases=%s", case_folder));
    configure_test();
    shadow_reset();
    input_idle_junk();
    host_idle_junk();
    if (test_name == "levels")
      build_level_case();
    else
      load_vectors();
    parse_expected();

    // power-up reset
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (30)
      @(posedge clk);
    checks_on = 1'b1;
    repeat (5)
      @(posedge reg_clk);
    reg_checks_on = 1'b1;
    repeat (10)
      @(posedge reg_clk);
    async_point(6);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (2)
      @(posedge reg_clk);
    note_progress();

    // register procedures ahead of the stimulus
    if (test_name == "regs" || test_name == "reset_reg" || test_name == "reset_both") begin
      measure_transfer();
      if (test_name == "regs") begin
        check_register_map();
      end else begin
        randomize_registers();
        cut_trials((test_name == "reset_reg") ? RESET_REG : RESET_BOTH);
        check_all_registers("after the cut transfers");
      end
      player_state = "reset ahead of the stimulus";
      @(posedge reg_clk);
      async_point(6);
      pulse_resets(1'b1, CORE_RESET_NS, 1'b1, REG_RESET_NS);
      repeat (2)
        @(posedge reg_clk);
      reg_read_checked(ADDR_CONTROL, "reset ahead of the stimulus");
    end

    // stimulus
    start_epoch(0);
    monitor_armed = 1'b1;
    error_known = 1'b0;
    if (test_name == "reset_reg") begin
      trials_on = 1'b1;
      fork
        background_trials();
      join_none
    end
    clk_drive_point();
    play_stimulus();
    trials_on = 1'b0;
    wait (!trial_running);
    wait_resets_done();

    // drain, then make sure nothing more arrives
    player_state = "end of stimulus, waiting for the last blocks";
    wait_drain();
    player_state = "end of stimulus, watching for extra output";
    repeat (2000) begin
      @(posedge clk);
      note_progress();
    end
    if (!epoch_drained())
      fail("output continued after the last listed block");
    for (int c = 0; c < candidate_count[out_epoch]; c++)
      if (out_alive[c] && candidate_length[out_epoch][c] == out_blocks && candidate_variant[out_epoch][c] >= 0)
        $display("epoch %0d matched %s", out_epoch, candidate_name(out_epoch, c));
    $display("%0d input beats accepted, %0d output blocks checked, %0d epoch(s)", beats_accepted, out_total_blocks, out_epoch + 1);
    if (test_name == "reset_reg")
      $display("%0d register transfers cut by reg_rst_n in all", trials_done);

    if (measure_frames) begin
      if (frame_intervals == 0)
        fail("no steady-state frame to measure: the stimulus needs at least two sub-band blocks after the first");
      $display("%0d steady-state frames measured", frame_intervals);
      $display("FIGURE frame_cycles %0d", frame_cycles);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
