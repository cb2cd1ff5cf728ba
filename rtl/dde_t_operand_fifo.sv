// Queue of aligned operand words between the tree read path and the adder lanes.
module dde_t_operand_fifo #(
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             write_a,        // first operand word of the next entry
  input  logic             write_b,        // second operand word and descriptor, completes the entry
  input  logic [32:0][7:0] shifted,
  input  logic [7:0]      descriptor,

  output logic             head_valid,
  output logic [31:0][7:0] head_a,
  output logic [32:0][7:0] head_b,
  output logic [7:0]      head_descriptor,
  input  logic             pop
);

  logic [DEPTH-1:0]             valid;
  logic [DEPTH-1:0][31:0][7:0]  entry_a;
  logic [DEPTH-1:0][32:0][7:0]  entry_b;
  logic [DEPTH-1:0][7:0]        entry_descriptor;
  logic [DEPTH-1:0]             write_select;     // one-hot pointers
  logic [DEPTH-1:0]             read_select;
  logic [DEPTH-1:0]             clock_a;
  logic [DEPTH-1:0]             clock_b;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid        <= '0;
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
    end else begin
      if (write_b)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      valid <= (valid | (write_select & {DEPTH{write_b}})) & ~(read_select & {DEPTH{pop}});
    end
  end

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    dde_clock_gate u_gate_a (
      .clk     (clk),
      .enable  (write_a & write_select[e]),
      .reset   (~rst_n),
      .scan_en (scan_en),
      .gclk    (clock_a[e])
    );

    dde_clock_gate u_gate_b (
      .clk     (clk),
      .enable  (write_b & write_select[e]),
      .reset   (~rst_n),
      .scan_en (scan_en),
      .gclk    (clock_b[e])
    );

    logic [31:0][7:0] word_a;
    logic [32:0][7:0] word_b;
    logic [7:0]      word_descriptor;

    always_ff @(posedge clock_a[e]) begin
      word_a <= shifted[31:0];
    end

    always_ff @(posedge clock_b[e]) begin
      word_b          <= shifted;
      word_descriptor <= descriptor;
    end

    assign entry_a[e]          = word_a;
    assign entry_b[e]          = word_b;
    assign entry_descriptor[e] = word_descriptor;
  end

  // HEAD
  always_comb begin
    head_valid      = |(valid & read_select);
    head_a          = '0;
    head_b          = '0;
    head_descriptor = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_a          = head_a | (entry_a[e] & {256{read_select[e]}});
      head_b          = head_b | (entry_b[e] & {264{read_select[e]}});
      head_descriptor = head_descriptor | (entry_descriptor[e] & {8{read_select[e]}});
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_b && (valid & write_select) != '0));
      assert (!(pop && !head_valid));
    end
  end

endmodule
