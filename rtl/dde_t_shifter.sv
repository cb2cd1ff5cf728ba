// Read select and funnel shifter of the tree.
module dde_t_shifter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [5:0]        source_next,    // one-hot, a cycle ahead: collect RAMs 0 to 3, tree RAMs A and B
  input  logic [4:3]        shift_next,     // coarse shift, a cycle ahead, zero for a direct word
  input  logic              load,           // a read word is in the read registers
  input  logic [5:0][255:0] read_data,
  input  logic              stream_b,       // word belongs to the second operand row
  input  logic              direct,         // pass the word through unshifted
  input  logic [4:0]        shift,          // bytes

  output logic [32:0][7:0]  shifted         // valid the cycle after load
);

  logic [47:0]      source;         // bit 6c + i: copy c of source i covers bits 32c to 32c + 31
  logic [7:0]       rotate_16;      // copy c covers word bytes 4c to 4c + 3
  logic [7:0]       rotate_8;
  logic [7:0]       rotate_4;
  logic [7:0]       rotate_2;
  logic [7:0]       rotate_1;
  logic [31:0]      low_byte;       // byte j comes from the low word
  logic [7:0]       low_direct;
  logic [7:0]       low_a;
  logic [7:0]       low_b;
  logic [255:0]     source_mask;
  logic [31:0][7:0] selected;
  logic [31:0][7:0] by_sixteen;
  logic [31:0][7:0] by_eight;
  logic [31:0][7:0] new_word;
  logic [31:0][7:0] by_four;
  logic [31:0][7:0] by_two;
  logic [31:0][7:0] rotated;
  logic [31:0][7:0] low;
  logic             save_a;
  logic             save_b;
  logic [31:0][7:0] previous_a;
  logic [31:0][7:0] previous_b;
  logic             word_clock;
  logic             clock_a;
  logic             clock_b;

  // The shift of a job is the same for both of its words and for the word before them, so every word is
  // rotated by it as it arrives and the funnel only picks, byte by byte, between the previous rotated word
  // and the new one. Bytes that a shift of s would take from offset j + s < 32 come from the previous word.
  // The rotation by 16 and 8 is done before the word register and the rest after it, to share the depth.

  // READ SELECT AND COARSE ROTATION
  // The read registers sit beside their RAMs along the spine, so the selected word is registered here.
  // Each select drives some 300 multiplexers and is registered in copies of 32 loads, a cycle ahead.
  for (genvar c = 0; c < 8; c++) begin : g_read_copy
    (* keep *)
    always_ff @(posedge clk) begin
      source[6 * c +: 6] <= source_next;
      rotate_16[c] <= shift_next[4];
      rotate_8[c]  <= shift_next[3];
    end
  end

  always_comb begin
    selected = '0;
    for (int i = 0; i < 6; i++) begin
      for (int c = 0; c < 8; c++) begin
        source_mask[32 * c +: 32] = {32{source[6 * c + i]}};
      end
      selected = selected | (read_data[i] & source_mask);
    end
  end

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      by_sixteen[j] = rotate_16[j / 4] ? selected[(j + 16) % 32] : selected[j];
    end
    for (int j = 0; j < 32; j++) begin
      by_eight[j] = rotate_8[j / 4] ? by_sixteen[(j + 8) % 32] : by_sixteen[j];
    end
  end

  dde_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (load),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (word_clock)
  );

  always_ff @(posedge word_clock) begin
    new_word <= by_eight;
  end

  for (genvar c = 0; c < 8; c++) begin : g_word_copy
    (* keep *)
    always_ff @(posedge word_clock) begin
      rotate_4[c]   <= ~direct & shift[2];
      rotate_2[c]   <= ~direct & shift[1];
      rotate_1[c]   <= ~direct & shift[0];
      low_direct[c] <= direct;
      low_a[c]      <= ~direct & ~stream_b;
      low_b[c]      <= ~direct & stream_b;
    end
  end

  always_ff @(posedge word_clock) begin
    for (int j = 0; j < 32; j++) begin
      low_byte[j] <= direct | (6'(j) + {1'b0, shift} < 6'd32);
    end
  end

  // FINE ROTATION
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      by_four[j] = rotate_4[j / 4] ? new_word[(j + 4) % 32] : new_word[j];
    end
    for (int j = 0; j < 32; j++) begin
      by_two[j] = rotate_2[j / 4] ? by_four[(j + 2) % 32] : by_four[j];
    end
    for (int j = 0; j < 32; j++) begin
      rotated[j] = rotate_1[j / 4] ? by_two[(j + 1) % 32] : by_two[j];
    end
  end

  // PREVIOUS WORDS
  // Each word is kept, rotated, until the next word of its stream arrives. Pass 1 shifts both streams and
  // later passes only the second, so a direct word is not kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_a <= 1'b0;
      save_b <= 1'b0;
    end else begin
      save_a <= load & ~direct & ~stream_b;
      save_b <= load & stream_b;
    end
  end

  dde_clock_gate u_gate_a (
    .clk     (clk),
    .enable  (save_a),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (clock_a)
  );

  dde_clock_gate u_gate_b (
    .clk     (clk),
    .enable  (save_b),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (clock_b)
  );

  always_ff @(posedge clock_a) begin
    previous_a <= rotated;
  end

  always_ff @(posedge clock_b) begin
    previous_b <= rotated;
  end

  // FUNNEL
  // A direct word has no shift, so it stands in for the previous word and passes unchanged.
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      low[j] = (new_word[j] & {8{low_direct[j / 4]}}) |
               (previous_a[j] & {8{low_a[j / 4]}}) |
               (previous_b[j] & {8{low_b[j / 4]}});
    end
  end

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      shifted[j] = low_byte[j] ? low[j] : rotated[j];
    end
    shifted[32] = rotated[0];
  end

endmodule
