// Chirp refill time of all four partitions after RUN is set, with every coefficient checked.
`timescale 1ns/1ps
module tb_chirp_refill;

  localparam real CORE_PERIOD     = 1.0;
  localparam real REGISTER_PERIOD = 10.0;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        s_axis_tready;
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

  // SETTINGS
  // Channel coefficients of both signs and sizes, one dispersion constant per DM block.
  logic [31:0] c2 [8] = '{32'h0123_4567, 32'hF000_0001, 32'h7FFF_FFFF, 32'h8000_0000,
                          32'h0000_0000, 32'h3C00_1234, 32'hFFFF_FFFF, 32'h0000_0100};
  logic [31:0] c3 [8] = '{32'h0000_7ABC, 32'hFFF0_0000, 32'h8000_0000, 32'h7FFF_FFFF,
                          32'h1234_5678, 32'hFFFF_8000, 32'h0000_0001, 32'hC000_0000};
  logic [31:0] dm [4] = '{32'h8765_4321, 32'hFFFF_FFFF, 32'h0000_0001, 32'h4000_0000};

  // REFERENCE
  function automatic int sine_table(input int x);
    real value;
    value = 32767.0 * $sin(2.0 * 3.14159265358979323846 * x / 1024.0);
    return int'($floor(value + 0.5));
  endfunction

  function automatic logic [31:0] coefficient(input logic [31:0] d, input logic [31:0] a, input logic [31:0] b, input int f);
    longint a2;
    longint a3;
    longint v;
    logic [31:0] phi;
    logic [31:0] rounded;
    int p;
    int q;
    int x;
    int s;
    int c;
    logic [15:0] re;
    logic [15:0] im;
    a2 = (longint'({32'd0, d}) * longint'(signed'(a))) >>> 32;
    a3 = (longint'({32'd0, d}) * longint'(signed'(b))) >>> 32;
    v = (f < 256) ? f : f - 512;
    phi = 32'(a2 * v * v + a3 * v * v * v);
    rounded = phi + 32'h0020_0000;
    p = int'(rounded >> 22);
    q = p >> 8;
    x = p & 255;
    s = sine_table(x);
    c = sine_table(256 - x);
    case (q)
      0: begin re = 16'(c);  im = 16'(s);  end
      1: begin re = 16'(-s); im = 16'(c);  end
      2: begin re = 16'(-c); im = 16'(-s); end
      default: begin re = 16'(s); im = 16'(-c); end
    endcase
    return {im, re};
  endfunction

  // REGISTER HOST
  task automatic write_reg(input logic [15:0] address, input logic [31:0] value);
    @(posedge reg_clk);
    #1;
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = address;
    reg_wdata = value;
    do begin
      @(posedge reg_clk);
      #1;
    end while (!reg_ack);
    reg_req = 1'b0;
    do begin
      @(posedge reg_clk);
      #1;
    end while (reg_ack);
  endtask

  // MEASUREMENT
  longint cycle = 0;
  longint first_refill = -1;
  longint last_full = -1;
  longint last_coefficient = -1;
  int     checked = 0;
  int     wrong = 0;
  int     full_count = 0;

  logic [3:0]       partition_valid;
  logic [3:0][1:0]  partition_bank;
  logic [3:0][8:0]  partition_index;
  logic [3:0][31:0] partition_data;
  logic [3:0][3:0]  partition_full;
  logic [3:0][3:0]  full_before = '0;

  assign partition_valid = {dut.u_partition_3.chirp_valid, dut.u_partition_2.chirp_valid,
                            dut.u_partition_1.chirp_valid, dut.u_partition_0.chirp_valid};
  assign partition_bank  = {dut.u_partition_3.chirp_bank, dut.u_partition_2.chirp_bank,
                            dut.u_partition_1.chirp_bank, dut.u_partition_0.chirp_bank};
  assign partition_index = {dut.u_partition_3.chirp_index, dut.u_partition_2.chirp_index,
                            dut.u_partition_1.chirp_index, dut.u_partition_0.chirp_index};
  assign partition_data  = {dut.u_partition_3.chirp_data, dut.u_partition_2.chirp_data,
                            dut.u_partition_1.chirp_data, dut.u_partition_0.chirp_data};
  assign partition_full  = {dut.u_partition_3.chirp_full, dut.u_partition_2.chirp_full,
                            dut.u_partition_1.chirp_full, dut.u_partition_0.chirp_full};

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (dut.u_chirp_gen.refill_start && first_refill < 0)
        first_refill <= cycle;
      for (int p = 0; p < 4; p++) begin
        if (partition_valid[p]) begin
          logic [31:0] expected;
          int          k;
          k = int'(partition_bank[p]);
          // the first refill of every bank is for the even frame, channel p
          expected = coefficient(dm[k], c2[p], c3[p], int'(partition_index[p]));
          checked <= checked + 1;
          last_coefficient <= cycle;
          if (partition_data[p] !== expected) begin
            if (wrong < 10)
              $display("FAIL partition %0d bank %0d index %0d: %h, expected %h", p, k,
                       partition_index[p], partition_data[p], expected);
            wrong <= wrong + 1;
          end
        end
        for (int k = 0; k < 4; k++) begin
          if (partition_full[p][k] & ~full_before[p][k]) begin
            full_count <= full_count + 1;
            last_full  <= cycle;
          end
        end
      end
      full_before <= partition_full;
    end
  end

  initial begin
    int limit;
    longint refill_cycles;
    int failures;

    if (!$value$plusargs("limit=%d", limit))
      limit = 11500;
    failures = 0;

    #100.0;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    #100.0;

    for (int c = 0; c < 8; c++) begin
      write_reg(16'h0020 + 16'(4 * c), c2[c]);
      write_reg(16'h0040 + 16'(4 * c), c3[c]);
    end
    for (int k = 0; k < 4; k++)
      write_reg(16'h0060 + 16'(4 * k), dm[k]);
    write_reg(16'h0004, 32'h1);

    while (full_count < 16 && cycle < 40000)
      @(posedge clk);
    repeat (20) @(posedge clk);

    refill_cycles = last_full - first_refill;
    $display("first refill at cycle %0d, last coefficient in at %0d, last bank full at %0d",
             first_refill, last_coefficient, last_full);
    $display("FIGURE refill_cycles %0d", refill_cycles);
    $display("%0d coefficients checked against the formula, %0d wrong", checked, wrong);

    if (full_count != 16) begin
      $display("FAIL only %0d of 16 banks full", full_count);
      failures++;
    end
    if (checked != 8192) begin
      $display("FAIL %0d coefficients, not 8,192", checked);
      failures++;
    end
    if (wrong != 0)
      failures++;
    if (first_refill < 0 || refill_cycles > limit) begin
      $display("FAIL refill took %0d cycles, limit %0d", refill_cycles, limit);
      failures++;
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
