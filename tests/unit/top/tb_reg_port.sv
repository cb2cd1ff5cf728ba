// Register port through the top: hand-shake, and each reset in every cycle of a transfer.
`timescale 1ns/1ps
module tb_reg_port;

  localparam real CORE_PERIOD     = 1.0;
  localparam real REGISTER_PERIOD = 10.0;
  localparam real CORE_RESET      = 50.0;   // minimum lengths of the specification
  localparam real PORT_RESET      = 30.0;
  localparam logic [15:0] TARGET  = 16'h002C;   // CHAN_C2 of channel 3, reset value 0

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic [51:0] scan_out;

  int  failures = 0;
  int  checks = 0;
  real register_phase = 0.37;

  // CLOCKS
  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    if ($value$plusargs("reg_phase=%f", register_phase))
      $display("reg_clk phase %0.2f ns", register_phase);
    #(register_phase);
    forever #(REGISTER_PERIOD / 2) reg_clk = ~reg_clk;
  end

  sprat_dde dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (3'd0),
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

  // MONITORS
  // The reg_clk side's flops take their reset at an edge where the synchronized reset
  // is low, so reg_ack must be 0 after such an edge.
  logic side_reset_at_edge = 1'b1;
  int   ack_rises = 0;
  logic ack_before = 1'b0;
  logic [31:0] rdata_at_ack;

  // From the pins: either reset low at three edges in a row has reached the reg_clk side.
  logic [2:0] pin_reset_edges = '1;
  int         edges_since_reset = 100;
  logic       req_at_edge = 1'b0;

  always @(posedge reg_clk) begin
    side_reset_at_edge <= ~dut.reg_side_rst_n;
    ack_before         <= reg_ack;
    req_at_edge        <= reg_req;
    pin_reset_edges    <= {pin_reset_edges[1:0], ~(rst_n & reg_rst_n)};
    if (!(rst_n & reg_rst_n))
      edges_since_reset <= 0;
    else
      edges_since_reset <= edges_since_reset + 1;
  end

  always @(negedge reg_clk) begin
    if ((side_reset_at_edge | (&pin_reset_edges)) & reg_ack) begin
      $display("FAIL %0t: reg_ack is 1 while the reg_clk side is in reset", $time);
      failures++;
    end
    // An acknowledge answers a request, except one in flight when a reset pin fell.
    if (reg_ack & ~ack_before & ~req_at_edge & (edges_since_reset > 3)) begin
      $display("FAIL %0t: reg_ack rose with no request", $time);
      failures++;
    end
    if (reg_ack & ~ack_before) begin
      ack_rises++;
      rdata_at_ack = reg_rdata;
    end
  end

  // HOST
  logic host_abort = 1'b0;   // the host drops its request when it sees a reset

  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] value,
                          output logic [31:0] data, output logic acked, output int cycles);
    acked  = 1'b0;
    cycles = 0;
    data   = '0;
    @(posedge reg_clk);
    #1;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = value;
    while (!acked) begin
      @(posedge reg_clk);
      #1;
      cycles++;
      if (reg_ack & (cycles < 3)) begin
        $display("FAIL %0t: acknowledge %0d cycles after the request", $time, cycles);
        failures++;
      end
      if (reg_ack) begin
        acked = 1'b1;
        data  = reg_rdata;
      end else if (host_abort | cycles > 200) begin
        break;
      end
    end
    reg_req = 1'b0;
    if (acked) begin
      while (reg_ack & ~host_abort) begin
        @(posedge reg_clk);
        #1;
      end
    end
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic        acked;
    int          cycles;
    transfer(1'b1, address, value, data, acked, cycles);
    if (!acked) begin
      $display("FAIL %0t: write to %h not acknowledged", $time, address);
      failures++;
    end
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic        acked;
    int          cycles;
    transfer(1'b0, address, 32'd0, data, acked, cycles);
    checks++;
    if (!acked || data !== expected) begin
      $display("FAIL %0t: %s read %h (acked %0d), expected %h", $time, what, data, acked, expected);
      failures++;
    end
  endtask

  // RESETS
  // kind 0 is rst_n alone, 1 reg_rst_n alone, 2 both together
  task automatic pulse_reset(input int kind);
    if (kind != 1)
      rst_n = 1'b0;
    if (kind != 0)
      reg_rst_n = 1'b0;
    if (kind == 0) begin
      #(CORE_RESET);
      rst_n = 1'b1;
    end else if (kind == 1) begin
      #(PORT_RESET);
      reg_rst_n = 1'b1;
    end else begin
      #(PORT_RESET);
      reg_rst_n = 1'b1;
      #(CORE_RESET - PORT_RESET);
      rst_n = 1'b1;
    end
  endtask

  // One transfer cut by a reset that starts delay ns after the request rises.
  task automatic cut_transfer(input int kind, input logic write, input real delay, input logic hold);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic        acked;
    int          cycles;
    int          rises_before;
    logic        core_reset;

    old_value  = $urandom | 32'h1;
    new_value  = ~old_value;
    core_reset = (kind != 1);
    write_reg(TARGET, old_value);
    repeat (3) @(posedge reg_clk);

    rises_before = ack_rises;
    fork
      begin
        transfer(write, TARGET, new_value, data, acked, cycles);
      end
      begin
        @(posedge reg_clk);
        #1;
        #(delay);
        host_abort = ~hold;
        pulse_reset(kind);
        host_abort = 1'b0;
      end
    join

    // The first request after the reset ends is served normally.
    @(posedge reg_clk);
    #1;
    if (core_reset & hold & write) begin
      logic [31:0] after;
      logic        after_acked;
      transfer(1'b0, TARGET, 32'd0, after, after_acked, cycles);
      checks++;
      // new if it was served again after the reset, cleared if acknowledged before it
      if (!after_acked || (after !== new_value && after !== 32'd0)) begin
        $display("FAIL %0t: held write across the reset left %h", $time, after);
        failures++;
      end
    end else if (core_reset & hold)
      expect_reg(TARGET, 32'd0, "value after a held read across the reset");
    else if (core_reset)
      expect_reg(TARGET, 32'd0, "value after the core reset");
    else begin
      logic [31:0] after;
      logic        after_acked;
      transfer(1'b0, TARGET, 32'd0, after, after_acked, cycles);
      checks++;
      if (!after_acked) begin
        $display("FAIL %0t: first read after the reset not acknowledged", $time);
        failures++;
      end else if (write & acked & (after !== new_value)) begin
        $display("FAIL %0t: acknowledged write lost (%h)", $time, after);
        failures++;
      end else if (write & (after !== new_value) & (after !== old_value)) begin
        $display("FAIL %0t: cut write took effect in part (%h)", $time, after);
        failures++;
      end else if (!write & (after !== old_value)) begin
        $display("FAIL %0t: a read changed the register (%h)", $time, after);
        failures++;
      end
    end

    checks++;
    if (!write & acked & (data !== old_value) & ~(core_reset & hold & (data === 32'd0))) begin
      $display("FAIL %0t: read acknowledged with %h, register held %h (kind %0d, delay %0.1f)",
               $time, data, old_value, kind, delay);
      failures++;
    end
    if (hold & !acked) begin
      $display("FAIL %0t: held request never served (kind %0d, delay %0.1f)", $time, kind, delay);
      failures++;
    end
    if (ack_rises - rises_before > 2) begin
      $display("FAIL %0t: %0d acknowledges for two transfers", $time, ack_rises - rises_before);
      failures++;
    end
  endtask

  // WATCHDOG
  initial begin
    #(20ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    string test;
    logic [31:0] data;
    logic        acked;
    int          cycles;

    if (!$value$plusargs("test=%s", test))
      test = "all";

    #(100.0);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    #(100.0);

    // HAND-SHAKE
    if (test == "handshake" || test == "all") begin
      expect_reg(16'h0000, 32'h5D0E0100, "ID");
      write_reg(16'h0010, 32'h0000_0015);
      expect_reg(16'h0010, 32'h0000_0015, "DET_SHIFT");
      for (int i = 0; i < 16; i++) begin
        write_reg(16'h0020 + 16'(4 * (i % 8)), 32'(i) * 32'h0101_0101);
        expect_reg(16'h0020 + 16'(4 * (i % 8)), 32'(i) * 32'h0101_0101, "back to back");
      end
      transfer(1'b0, 16'h0000, 32'd0, data, acked, cycles);
      $display("reg_ack %0d reg_clk cycles after reg_req", cycles);
      if (cycles < 4 || cycles > 8) begin
        $display("FAIL acknowledge after %0d cycles", cycles);
        failures++;
      end
      if (dut.cfg_det_shift[3] !== 5'h15) begin
        $display("FAIL cfg_det_shift not at the partitions");
        failures++;
      end
    end

    // RESETS IN EACH CYCLE OF A TRANSFER
    if (test == "resets" || test == "all") begin
      for (int kind = 0; kind < 3; kind++) begin
        for (real delay = 0.0; delay < 80.0; delay += 0.7) begin
          cut_transfer(kind, 1'b1, delay, 1'b0);
          cut_transfer(kind, 1'b0, delay, 1'b0);
          if (kind == 0) begin
            cut_transfer(kind, 1'b1, delay, 1'b1);
            cut_transfer(kind, 1'b0, delay, 1'b1);
          end
        end
      end
    end

    $display("%0d checks, %0d acknowledges", checks, ack_rises);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d)", failures);
    $finish;
  end

endmodule
