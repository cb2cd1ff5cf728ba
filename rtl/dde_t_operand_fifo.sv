// Queue of aligned operand words between the tree read path and the adder lanes.
module dde_t_operand_fifo #(
  parameter int DEPTH = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         produce_a,      // first operand word of the next entry, a cycle ahead
  input  logic                         produce_b,      // second operand word, completes the entry
  input  logic [32:0][7:0]             shifted,
  input  logic [7:0]                   descriptor,     // output row, word

  output logic                         head_valid,
  output logic [7:0]                   head_descriptor,
  output logic [DEPTH-1:0]             head_select,    // one-hot read pointer
  output logic [DEPTH-1:0][31:0][7:0]  entry_a,
  output logic [DEPTH-1:0][32:0][7:0]  entry_b,
  input  logic                         pop,

  output logic                         idle
);

  // Checks wait for a reset to write this code, so that a random power-up state is not
  // judged; the register feeds only the assertions and synthesis removes it.
  logic [15:0] checks_armed;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 16'hA5C3;
  end

  // The code must also have stood eight cycles earlier. A reset pipeline that powers up in
  // a random state can pulse the local reset low in its first cycles, before the pin's reset
  // arrives and while the state upstream is still random.
  let checks_settled = $past(checks_armed, 8) == 16'hA5C3;

  logic [DEPTH-1:0]       valid;
  logic [DEPTH-1:0]       write_select;     // one-hot, advanced as the second word is announced
  logic [DEPTH-1:0]       load_a;
  logic [DEPTH-1:0]       load_b;
  logic [DEPTH-1:0][7:0]  entry_descriptor;
  logic [DEPTH-1:0]       clock_a;
  logic [DEPTH-1:0]       clock_b;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid        <= '0;
      write_select <= DEPTH'(1);
      head_select  <= DEPTH'(1);
      load_a       <= '0;
      load_b       <= '0;
    end else begin
      load_a <= write_select & {DEPTH{produce_a}};
      load_b <= write_select & {DEPTH{produce_b}};
      if (produce_b)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (pop)
        head_select <= {head_select[DEPTH-2:0], head_select[DEPTH-1]};
      valid <= (valid | load_b) & ~(head_select & {DEPTH{pop}});
    end
  end

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    dde_clock_gate u_gate_a (
      .clk     (clk),
      .enable  (load_a[e]),
      .reset   (~rst_n),
      .scan_en (scan_en),
      .gclk    (clock_a[e])
    );

    dde_clock_gate u_gate_b (
      .clk     (clk),
      .enable  (load_b[e]),
      .reset   (~rst_n),
      .scan_en (scan_en),
      .gclk    (clock_b[e])
    );

    logic [31:0][7:0] word_a;
    logic [32:0][7:0] word_b;
    logic [7:0]       word_descriptor;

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
    head_valid      = |(valid & head_select);
    head_descriptor = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_descriptor = head_descriptor | (entry_descriptor[e] & {8{head_select[e]}});
    end
  end

  assign idle = valid == '0 & load_a == '0 & load_b == '0;

  // CHECKS
  // An entry is written only after the lanes have popped it, and the lanes read it at most one cycle later.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed == 16'hA5C3) begin
      assert (checks_settled -> (load_a & valid) == '0);
      assert (checks_settled -> (load_b & valid) == '0);
      assert (checks_settled -> !(pop && !head_valid));
    end
  end

endmodule
