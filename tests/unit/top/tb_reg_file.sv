// Register file alone: map, reset values, static registers, clamp, commit and the ERROR rules.
`timescale 1ns/1ps
module tb_reg_file;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             access_valid = 1'b0;
  logic             access_write = 1'b0;
  logic [13:0]      access_word = '0;
  logic [31:0]      access_wdata = '0;
  logic [31:0]      access_rdata;
  logic             error_wrong_channel = 1'b0;
  logic             error_early_last = 1'b0;
  logic             error_late_last = 1'b0;
  logic             discarded = 1'b0;
  logic             status_busy = 1'b0;
  logic             status_waiting = 1'b0;
  logic             status_tree = 1'b0;
  logic [3:0]       dm_copied = '0;
  logic             run;
  logic [4:0]       det_shift;
  logic [7:0][31:0] chan_c2;
  logic [7:0][31:0] chan_c3;
  logic [3:0][31:0] dm_const;
  logic [3:0][39:0] dm_offsets;

  int failures = 0;

  always #0.5 clk = ~clk;

  dde_reg_file dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_word         (access_word),
    .access_wdata        (access_wdata),
    .access_rdata        (access_rdata),
    .error_wrong_channel (error_wrong_channel),
    .error_early_last    (error_early_last),
    .error_late_last     (error_late_last),
    .discarded           (discarded),
    .status_busy         (status_busy),
    .status_waiting      (status_waiting),
    .status_tree         (status_tree),
    .dm_copied           (dm_copied),
    .run                 (run),
    .det_shift           (det_shift),
    .chan_c2             (chan_c2),
    .chan_c3             (chan_c3),
    .dm_const            (dm_const),
    .dm_offsets          (dm_offsets)
  );

  // ACCESS TASKS
  task automatic write_reg(input logic [15:0] address, input logic [31:0] value);
    @(posedge clk);
    #0.1;
    access_valid = 1'b1;
    access_write = 1'b1;
    access_word  = address[15:2];
    access_wdata = value;
    @(posedge clk);
    #0.1;
    access_valid = 1'b0;
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] value);
    @(posedge clk);
    #0.1;
    access_valid = 1'b1;
    access_write = 1'b0;
    access_word  = address[15:2];
    @(posedge clk);
    #0.1;
    access_valid = 1'b0;
    value = access_rdata;
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_reg(address, value);
    if (value !== expected) begin
      $display("FAIL %s: 0x%04h read 0x%08h, expected 0x%08h", what, address, value, expected);
      failures++;
    end
  endtask

  task automatic pulse_error(input int kind);
    @(posedge clk);
    #0.1;
    error_wrong_channel = (kind == 0);
    error_early_last    = (kind == 1);
    error_late_last     = (kind == 2);
    @(posedge clk);
    #0.1;
    error_wrong_channel = 1'b0;
    error_early_last    = 1'b0;
    error_late_last     = 1'b0;
  endtask

  initial begin
    logic [31:0] value;

    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    // RESET VALUES
    expect_reg(16'h0000, 32'h5D0E0100, "ID");
    expect_reg(16'h0004, 32'h0, "CONTROL reset");
    expect_reg(16'h0008, 32'h0, "STATUS reset");
    expect_reg(16'h000C, 32'h0, "ERROR reset");
    expect_reg(16'h0010, 32'h0, "DET_SHIFT reset");
    for (int c = 0; c < 8; c++) begin
      expect_reg(16'h0020 + 16'(4 * c), 32'h0, "C2 reset");
      expect_reg(16'h0040 + 16'(4 * c), 32'h0, "C3 reset");
    end
    for (int k = 0; k < 4; k++) begin
      expect_reg(16'h0060 + 16'(4 * k), 32'h0, "DM reset");
      expect_reg(16'h0080 + 16'(8 * k), 32'h0, "OFFSET_LO reset");
      expect_reg(16'h0084 + 16'(8 * k), 32'h0, "OFFSET_HI reset");
    end

    // READ AND WRITE
    write_reg(16'h0000, 32'hFFFFFFFF);
    expect_reg(16'h0000, 32'h5D0E0100, "ID is read only");
    write_reg(16'h0010, 32'hFFFFFFFF);
    expect_reg(16'h0010, 32'h1F, "DET_SHIFT width");
    for (int c = 0; c < 8; c++) begin
      write_reg(16'h0020 + 16'(4 * c), 32'h1000_0000 + 32'(c));
      write_reg(16'h0040 + 16'(4 * c), 32'h2000_0000 + 32'(c));
    end
    for (int c = 0; c < 8; c++) begin
      expect_reg(16'h0020 + 16'(4 * c), 32'h1000_0000 + 32'(c), "C2");
      expect_reg(16'h0040 + 16'(4 * c), 32'h2000_0000 + 32'(c), "C3");
      if (chan_c2[c] !== 32'h1000_0000 + 32'(c) || chan_c3[c] !== 32'h2000_0000 + 32'(c)) begin
        $display("FAIL channel outputs %0d", c);
        failures++;
      end
    end
    if (det_shift !== 5'h1F) begin
      $display("FAIL det_shift output");
      failures++;
    end

    // UNMAPPED ADDRESSES
    write_reg(16'h0018, 32'hFFFFFFFF);
    expect_reg(16'h0018, 32'h0, "unmapped 0x18");
    expect_reg(16'h0070, 32'h0, "unmapped 0x70");
    expect_reg(16'h00A0, 32'h0, "unmapped 0xA0");
    expect_reg(16'h1020, 32'h0, "alias of C2");
    expect_reg(16'h8004, 32'h0, "alias of CONTROL");

    // OFFSETS, CLAMP AND COMMIT
    // fields 3, 17, 18, 31 on channels 0 to 3
    write_reg(16'h0088, {12'd0, 5'd31, 5'd18, 5'd17, 5'd3});
    write_reg(16'h008C, {12'hFFF, 5'd1, 5'd0, 5'd20, 5'd16});
    expect_reg(16'h0088, {12'd0, 5'd17, 5'd17, 5'd17, 5'd3}, "OFFSET_LO clamp");
    expect_reg(16'h008C, {12'd0, 5'd1, 5'd0, 5'd17, 5'd16}, "OFFSET_HI clamp");
    if (dm_offsets[1] !== '0) begin
      $display("FAIL offsets committed before the DM write");
      failures++;
    end
    write_reg(16'h0064, 32'hCAFE_0001);
    expect_reg(16'h0064, 32'hCAFE_0001, "DM_CONST 1");
    if (dm_offsets[1] !== {5'd1, 5'd0, 5'd17, 5'd16, 5'd17, 5'd17, 5'd17, 5'd3} || dm_const[1] !== 32'hCAFE_0001) begin
      $display("FAIL commit of block 1: %h", dm_offsets[1]);
      failures++;
    end
    if (dm_offsets[0] !== '0 || dm_offsets[2] !== '0 || dm_offsets[3] !== '0) begin
      $display("FAIL commit touched other blocks");
      failures++;
    end
    write_reg(16'h0088, 32'd0);
    if (dm_offsets[1] === '0) begin
      $display("FAIL staged write changed the committed offsets");
      failures++;
    end

    // PENDING SETTINGS
    expect_reg(16'h0008, 32'h20, "STATUS pending of block 1");
    @(posedge clk);
    #0.1;
    dm_copied = 4'b0010;
    @(posedge clk);
    #0.1;
    dm_copied = 4'b0000;
    expect_reg(16'h0008, 32'h0, "STATUS after the copy of block 1");
    // a write that lands in the cycle of the copy stays pending
    @(posedge clk);
    #0.1;
    access_valid = 1'b1;
    access_write = 1'b1;
    access_word  = 14'h0060 >> 2;
    access_wdata = 32'h0000_0077;
    @(posedge clk);
    #0.1;
    access_valid = 1'b0;
    dm_copied    = 4'b0001;
    @(posedge clk);
    #0.1;
    dm_copied    = 4'b0000;
    expect_reg(16'h0008, 32'h10, "STATUS write in the cycle of the copy");
    @(posedge clk);
    #0.1;
    dm_copied = 4'b1111;
    @(posedge clk);
    #0.1;
    dm_copied = 4'b0000;
    expect_reg(16'h0008, 32'h0, "STATUS after all copies");

    // STATIC REGISTERS WHILE BUSY
    status_busy = 1'b1;
    write_reg(16'h0024, 32'h6666_6666);
    expect_reg(16'h0024, 32'h1000_0001, "C2 kept while a frame runs");
    expect_reg(16'h000C, 32'h0008_0000, "ERROR bit 19 while busy");
    write_reg(16'h000C, 32'h0);
    status_busy = 1'b0;

    // STATIC REGISTERS WHILE RUN
    write_reg(16'h0004, 32'h1);
    expect_reg(16'h0004, 32'h1, "RUN set");
    expect_reg(16'h0008, 32'h1, "STATUS RUN");
    write_reg(16'h0020, 32'h5555_5555);
    expect_reg(16'h0020, 32'h1000_0000, "C2 kept while RUN");
    expect_reg(16'h000C, 32'h0008_0000, "ERROR bit 19");
    write_reg(16'h0064, 32'h1234_5678);
    expect_reg(16'h0064, 32'h1234_5678, "DM_CONST writable while RUN");
    write_reg(16'h000C, 32'h0);
    expect_reg(16'h000C, 32'h0, "ERROR cleared");
    write_reg(16'h0004, 32'h0);
    write_reg(16'h0020, 32'h5555_5555);
    expect_reg(16'h0020, 32'h5555_5555, "C2 written after RUN cleared");

    // STATUS
    status_busy    = 1'b1;
    status_waiting = 1'b1;
    status_tree    = 1'b1;
    expect_reg(16'h0008, 32'h2E, "STATUS busy, waiting, tree and block 1 pending");
    status_busy    = 1'b0;
    status_waiting = 1'b0;
    status_tree    = 1'b0;

    // DISCARDS
    @(posedge clk);
    #0.1;
    discarded = 1'b1;
    repeat (3) @(posedge clk);
    #0.1;
    discarded = 1'b0;
    expect_reg(16'h0014, 32'd3, "DISCARDS");
    @(posedge clk);
    #0.1;
    access_valid = 1'b1;
    access_write = 1'b1;
    access_word  = 14'd5;
    discarded    = 1'b1;
    @(posedge clk);
    #0.1;
    access_valid = 1'b0;
    discarded    = 1'b0;
    expect_reg(16'h0014, 32'd1, "DISCARDS clear with a new discard");
    @(posedge clk);
    #0.1;
    discarded = 1'b1;
    repeat (65540) @(posedge clk);
    #0.1;
    discarded = 1'b0;
    expect_reg(16'h0014, 32'hFFFF, "DISCARDS saturates");
    write_reg(16'h0014, 32'h0);
    expect_reg(16'h0014, 32'h0, "DISCARDS cleared");

    // a read in the cycle of a new error returns the value before it
    @(posedge clk);
    #0.1;
    access_valid    = 1'b1;
    access_write    = 1'b0;
    access_word     = 14'd3;
    error_late_last = 1'b1;
    @(posedge clk);
    #0.1;
    access_valid    = 1'b0;
    error_late_last = 1'b0;
    if (access_rdata !== 32'h0) begin
      $display("FAIL read of ERROR in the cycle of an error gave %h", access_rdata);
      failures++;
    end
    write_reg(16'h000C, 32'h0);

    // ERRORS
    pulse_error(0);
    pulse_error(1);
    pulse_error(2);
    expect_reg(16'h000C, 32'h0007_0003, "ERROR three kinds");

    // A clear and a new error in one cycle keep the new error alone.
    @(posedge clk);
    #0.1;
    access_valid     = 1'b1;
    access_write     = 1'b1;
    access_word      = 14'd3;
    access_wdata     = 32'hFFFF_FFFF;
    error_early_last = 1'b1;
    @(posedge clk);
    #0.1;
    access_valid     = 1'b0;
    error_early_last = 1'b0;
    expect_reg(16'h000C, 32'h0002_0001, "ERROR clear with a new error");

    // saturation
    @(posedge clk);
    #0.1;
    error_late_last = 1'b1;
    repeat (65540) @(posedge clk);
    #0.1;
    error_late_last = 1'b0;
    expect_reg(16'h000C, 32'h0006_FFFF, "ERROR count saturates");
    pulse_error(0);
    expect_reg(16'h000C, 32'h0007_FFFF, "ERROR flag set at saturation");

    // RESET RETURNS EVERYTHING
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    expect_reg(16'h000C, 32'h0, "ERROR after reset");
    expect_reg(16'h0020, 32'h0, "C2 after reset");
    expect_reg(16'h0064, 32'h0, "DM after reset");

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d)", failures);
    $finish;
  end

endmodule
