// Hardened partition that takes one overlap block a frame through the transform and four DM blocks.
module dde_partition (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        smp_valid,
  input  logic [7:0]  smp_index,
  input  logic [63:0] smp_data,
  input  logic        smp_commit,
  output logic        smp_ready,

  input  logic        chirp_valid,
  input  logic [1:0]  chirp_bank,
  input  logic [8:0]  chirp_index,
  input  logic [31:0] chirp_data,
  output logic [3:0]  chirp_full,

  output logic [1:0]  pwr_valid,
  output logic [15:0] pwr_data,
  output logic [1:0]  pwr_block,
  output logic [2:0]  pwr_channel,
  output logic [11:0] pwr_position,
  output logic        pwr_last,

  input  logic        frame_start,
  input  logic [3:0]  frame_release,
  output logic        frame_busy,
  output logic        frame_held,

  input  logic [4:0]  cfg_det_shift
);

  // Chains are stitched in layout.
  assign scan_out = 8'd0;

  // RESET REGISTER
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // Checks wait for a reset to write this code, so that a random power-up state is not
  // judged; the register feeds only the assertions and synthesis removes it.
  logic [15:0] checks_armed;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      checks_armed <= 16'hA5C3;
  end

  // Each check also needs the code to have stood eight cycles earlier. A reset pipeline that
  // powers up in a random state can pulse the local reset low in its first cycles, before
  // the pin's reset arrives and while the state upstream is still random. Icarus reads no
  // $past; its runs start from unknown states, which leave the code unknown until a reset
  // writes it, so its copy of each check has the code alone.

  // INPUT REGISTERS
  logic        smp_valid_q;
  logic [7:0]  smp_index_q;
  logic [63:0] smp_data_q;
  logic        smp_commit_q;
  logic        chirp_even_q;
  logic        chirp_odd_q;
  logic [1:0]  chirp_bank_q;
  logic [7:0]  chirp_address_q;
  logic [31:0] chirp_data_q;
  logic        frame_start_q;
  logic [3:0]  frame_release_q;
  logic [4:0]  cfg_det_shift_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      smp_valid_q <= 1'b0;
      smp_index_q <= 8'd0;
      smp_data_q <= 64'd0;
      smp_commit_q <= 1'b0;
      chirp_even_q <= 1'b0;
      chirp_odd_q <= 1'b0;
      chirp_bank_q <= 2'd0;
      chirp_address_q <= 8'd0;
      chirp_data_q <= 32'd0;
      frame_start_q <= 1'b0;
      frame_release_q <= 4'd0;
      cfg_det_shift_q <= 5'd0;
    end else begin
      smp_valid_q <= smp_valid;
      smp_index_q <= smp_index;
      smp_data_q <= smp_data;
      smp_commit_q <= smp_commit;
      // The valid is split by index parity at the edge, so that the chirp store's
      // pairing gates open straight from a flop.
      chirp_even_q <= chirp_valid && !chirp_index[0];
      chirp_odd_q <= chirp_valid && chirp_index[0];
      chirp_bank_q <= chirp_bank;
      chirp_address_q <= chirp_index[8:1];
      chirp_data_q <= chirp_data;
      frame_start_q <= frame_start;
      frame_release_q <= frame_release;
      cfg_det_shift_q <= cfg_det_shift;
    end
  end

  // SEQUENCER
  logic       sequencer_busy;
  logic       load_done;
  logic [3:0] chirp_done;
  logic [3:0] full;
  logic       drain_busy;
  logic       engine_busy;
  logic       detector_busy;
  logic       issue_valid;
  logic       issue_load;
  logic       issue_chirp;
  logic       issue_butterfly;
  logic       issue_to_spectrum;
  logic       issue_to_detector;
  logic       issue_read_pair;
  logic       issue_write_pair;
  logic [7:0] issue_address0;
  logic [7:0] issue_address1;
  logic       issue_swap;
  logic [1:0] issue_write_mask;
  logic [7:0] issue_twiddle;
  logic       issue_conjugate;
  logic [1:0] issue_block;
  logic [7:0] issue_spectrum_address;
  logic       issue_spectrum_element;
  logic [7:0] issue_chirp_address;
  logic       issue_chirp_element;

  dde_sequencer u_sequencer (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .frame_start            (frame_start_q),
    .frame_release          (frame_release_q),
    .chirp_full             (full),
    .busy                   (sequencer_busy),
    .load_done              (load_done),
    .chirp_done             (chirp_done),
    .drain_busy             (drain_busy),
    .engine_busy            (engine_busy),
    .detector_busy          (detector_busy),
    .issue_valid            (issue_valid),
    .issue_load             (issue_load),
    .issue_chirp            (issue_chirp),
    .issue_butterfly        (issue_butterfly),
    .issue_to_spectrum      (issue_to_spectrum),
    .issue_to_detector      (issue_to_detector),
    .issue_read_pair        (issue_read_pair),
    .issue_write_pair       (issue_write_pair),
    .issue_address0         (issue_address0),
    .issue_address1         (issue_address1),
    .issue_swap             (issue_swap),
    .issue_write_mask       (issue_write_mask),
    .issue_twiddle          (issue_twiddle),
    .issue_conjugate        (issue_conjugate),
    .issue_block            (issue_block),
    .issue_spectrum_address (issue_spectrum_address),
    .issue_spectrum_element (issue_spectrum_element),
    .issue_chirp_address    (issue_chirp_address),
    .issue_chirp_element    (issue_chirp_element)
  );

  // OVERLAP BUFFER
  logic        held;
  logic [63:0] overlap_data;

  dde_overlap_buffer u_overlap_buffer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .write_valid  (smp_valid_q),
    .write_index  (smp_index_q),
    .write_data   (smp_data_q),
    .commit       (smp_commit_q),
    .held         (held),
    .load_read    (issue_load),
    .load_address (issue_address0),
    .load_done    (load_done),
    .read_data    (overlap_data)
  );

  // CHIRP STORE
  logic [63:0] chirp_word;

  dde_chirp_store u_chirp_store (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .refill_even    (chirp_even_q),
    .refill_odd     (chirp_odd_q),
    .refill_bank    (chirp_bank_q),
    .refill_address (chirp_address_q),
    .refill_data    (chirp_data_q),
    .full           (full),
    .read_valid     (issue_chirp),
    .read_bank      (issue_block),
    .read_address   (issue_chirp_address),
    .pass_done      (chirp_done),
    .read_data      (chirp_word)
  );

  // BUTTERFLY ENGINE
  logic        detect_valid;
  logic [31:0] detect_lane0;
  logic [31:0] detect_lane1;
  logic [7:0]  detect_address;
  logic [1:0]  detect_block;

  dde_butterfly_engine u_butterfly_engine (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .issue_valid            (issue_valid),
    .issue_load             (issue_load),
    .issue_chirp            (issue_chirp),
    .issue_butterfly        (issue_butterfly),
    .issue_to_spectrum      (issue_to_spectrum),
    .issue_to_detector      (issue_to_detector),
    .issue_read_pair        (issue_read_pair),
    .issue_write_pair       (issue_write_pair),
    .issue_address0         (issue_address0),
    .issue_address1         (issue_address1),
    .issue_swap             (issue_swap),
    .issue_write_mask       (issue_write_mask),
    .issue_twiddle          (issue_twiddle),
    .issue_conjugate        (issue_conjugate),
    .issue_block            (issue_block),
    .issue_spectrum_address (issue_spectrum_address),
    .issue_spectrum_element (issue_spectrum_element),
    .issue_chirp_element    (issue_chirp_element),
    .overlap_data           (overlap_data),
    .chirp_data             (chirp_word),
    .drain_busy             (drain_busy),
    .engine_busy            (engine_busy),
    .detect_valid           (detect_valid),
    .detect_lane0           (detect_lane0),
    .detect_lane1           (detect_lane1),
    .detect_address         (detect_address),
    .detect_block           (detect_block)
  );

  // DETECTOR
  logic [1:0]  power_valid;
  logic [15:0] power_data;
  logic [1:0]  power_block;
  logic [2:0]  power_channel;
  logic [11:0] power_position;
  logic        power_last;

  dde_detector u_detector (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .shift          (cfg_det_shift_q),
    .in_valid       (detect_valid),
    .in_lane0       (detect_lane0),
    .in_lane1       (detect_lane1),
    .in_address     (detect_address),
    .in_block       (detect_block),
    .busy           (detector_busy),
    .power_valid    (power_valid),
    .power_data     (power_data),
    .power_block    (power_block),
    .power_channel  (power_channel),
    .power_position (power_position),
    .power_last     (power_last)
  );

  // The top starts a frame only on a held block.
  always_ff @(posedge clk) begin
    if (core_rst_n && checks_armed == 16'hA5C3) begin
`ifndef __ICARUS__
      assert (($past(checks_armed, 8) == 16'hA5C3) -> !(frame_start_q && !sequencer_busy && !held));
`else
      assert (!(frame_start_q && !sequencer_busy && !held));
`endif
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      smp_ready <= 1'b0;
      chirp_full <= 4'd0;
      pwr_valid <= 2'd0;
      pwr_data <= 16'd0;
      pwr_block <= 2'd0;
      pwr_channel <= 3'd0;
      pwr_position <= 12'd0;
      pwr_last <= 1'b0;
      frame_busy <= 1'b0;
      frame_held <= 1'b0;
    end else begin
      smp_ready <= !held;
      chirp_full <= full;
      pwr_valid <= power_valid;
      pwr_data <= power_data;
      pwr_block <= power_block;
      pwr_channel <= power_channel;
      pwr_position <= power_position;
      pwr_last <= power_last;
      frame_busy <= sequencer_busy;
      frame_held <= held;
    end
  end

endmodule
