// Read select and funnel shifter of the tree.
module dde_t_shifter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              load,           // a read word is in the read registers
  input  logic [5:0]        source,         // one-hot: collect RAMs 0 to 3, tree RAMs A and B
  input  logic [5:0][255:0] read_data,
  input  logic              stream_b,       // word belongs to the second operand row
  input  logic              direct,         // pass the word through unshifted
  input  logic [4:0]        shift,          // bytes

  output logic [32:0][7:0]  shifted         // valid the cycle after load
);

  logic [255:0]     selected;
  logic [255:0]     new_word;
  logic             new_b;
  logic [2:0]       new_low;        // low half of the funnel: new word, previous B word, previous A word
  logic [4:0]       new_shift;
  logic             new_valid;
  logic [255:0]     previous_a;
  logic [255:0]     previous_b;
  logic [63:0][7:0] funnel;
  logic [47:0][7:0] by_sixteen;
  logic [39:0][7:0] by_eight;
  logic [35:0][7:0] by_four;
  logic [33:0][7:0] by_two;
  logic             word_clock;
  logic             clock_a;
  logic             clock_b;

  // READ SELECT
  // The read registers sit beside their RAMs along the spine, so the selected word is registered here.
  always_comb begin
    selected = '0;
    for (int i = 0; i < 6; i++) begin
      selected = selected | (read_data[i] & {256{source[i]}});
    end
  end

  dde_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (load),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (word_clock)
  );

  // The funnel selects are decoded before the register, since each one drives some 300 multiplexers.
  always_ff @(posedge word_clock) begin
    new_word   <= selected;
    new_b      <= stream_b;
    new_low[0] <= direct;
    new_low[1] <= ~direct & stream_b;
    new_low[2] <= ~direct & ~stream_b;
    new_shift  <= direct ? 5'd0 : shift;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      new_valid <= 1'b0;
    else
      new_valid <= load;
  end

  // PREVIOUS WORDS
  dde_clock_gate u_gate_a (
    .clk     (clk),
    .enable  (new_valid & ~new_b),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (clock_a)
  );

  dde_clock_gate u_gate_b (
    .clk     (clk),
    .enable  (new_valid & new_b),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (clock_b)
  );

  always_ff @(posedge clock_a) begin
    previous_a <= new_word;
  end

  always_ff @(posedge clock_b) begin
    previous_b <= new_word;
  end

  // FUNNEL
  // A direct word is placed in the low half, so the funnel passes it with no shift and no previous word.
  assign funnel[31:0]  = (new_word & {256{new_low[0]}}) |
                         (previous_b & {256{new_low[1]}}) |
                         (previous_a & {256{new_low[2]}});
  assign funnel[63:32] = new_word;

  always_comb begin
    for (int j = 0; j < 48; j++) begin
      by_sixteen[j] = new_shift[4] ? funnel[j + 16] : funnel[j];
    end
    for (int j = 0; j < 40; j++) begin
      by_eight[j] = new_shift[3] ? by_sixteen[j + 8] : by_sixteen[j];
    end
    for (int j = 0; j < 36; j++) begin
      by_four[j] = new_shift[2] ? by_eight[j + 4] : by_eight[j];
    end
    for (int j = 0; j < 34; j++) begin
      by_two[j] = new_shift[1] ? by_four[j + 2] : by_four[j];
    end
    for (int j = 0; j < 33; j++) begin
      shifted[j] = new_shift[0] ? by_two[j + 1] : by_two[j];
    end
  end

endmodule
