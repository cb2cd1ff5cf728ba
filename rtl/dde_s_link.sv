// Pipeline stage between the spine and one partition, with its two-stage reset.
module dde_s_link (
  input  logic        clk,
  input  logic        rst_n,              // core reset
  input  logic        scan_en,
  output logic        partition_rst_n,    // reset after the two stages

  // SPINE SIDE
  input  logic        smp_valid_in,
  input  logic [7:0]  smp_index_in,
  input  logic [63:0] smp_data_in,
  input  logic        smp_commit_in,
  input  logic        chirp_valid_in,
  input  logic [1:0]  chirp_bank_in,
  input  logic [8:0]  chirp_index_in,
  input  logic [31:0] chirp_data_in,
  input  logic        frame_start_in,
  input  logic [3:0]  frame_release_in,
  input  logic [4:0]  cfg_det_shift_in,

  output logic        smp_ready_out,
  output logic [3:0]  chirp_full_out,
  output logic        frame_busy_out,
  output logic        frame_held_out,

  // PARTITION SIDE
  output logic        smp_valid,
  output logic [7:0]  smp_index,
  output logic [63:0] smp_data,
  output logic        smp_commit,
  output logic        chirp_valid,
  output logic [1:0]  chirp_bank,
  output logic [8:0]  chirp_index,
  output logic [31:0] chirp_data,
  output logic        frame_start,
  output logic [3:0]  frame_release,
  output logic [4:0]  cfg_det_shift,

  input  logic        smp_ready,
  input  logic [3:0]  chirp_full,
  input  logic        frame_busy,
  input  logic        frame_held
);

  // RESET
  // The stages carry the reset level itself, so an unknown level at power-up stays
  // unknown in simulation instead of releasing the partition for a cycle.
  logic reset_stage;

  always_ff @(posedge clk) begin
    reset_stage     <= rst_n;
    partition_rst_n <= reset_stage;
  end

  // CONTROL TOWARDS THE PARTITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid     <= 1'b0;
      smp_commit    <= 1'b0;
      chirp_valid   <= 1'b0;
      frame_start   <= 1'b0;
      frame_release <= '0;
      cfg_det_shift <= '0;
    end else begin
      smp_valid     <= smp_valid_in;
      smp_commit    <= smp_commit_in;
      chirp_valid   <= chirp_valid_in;
      frame_start   <= frame_start_in;
      frame_release <= frame_release_in;
      cfg_det_shift <= cfg_det_shift_in;
    end
  end

  // SAMPLE WORDS
  logic smp_clk;

  dde_clock_gate u_smp_gate (
    .clk     (clk),
    .enable  (smp_valid_in),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (smp_clk)
  );

  always_ff @(posedge smp_clk) begin
    if (!rst_n) begin
      smp_index <= '0;
      smp_data  <= '0;
    end else begin
      smp_index <= smp_index_in;
      smp_data  <= smp_data_in;
    end
  end

  // CHIRP COEFFICIENTS
  logic chirp_clk;

  dde_clock_gate u_chirp_gate (
    .clk     (clk),
    .enable  (chirp_valid_in),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (chirp_clk)
  );

  always_ff @(posedge chirp_clk) begin
    if (!rst_n) begin
      chirp_bank  <= '0;
      chirp_index <= '0;
      chirp_data  <= '0;
    end else begin
      chirp_bank  <= chirp_bank_in;
      chirp_index <= chirp_index_in;
      chirp_data  <= chirp_data_in;
    end
  end

  // TOWARDS THE SPINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_ready_out  <= 1'b0;
      chirp_full_out <= '0;
      frame_busy_out <= 1'b0;
      frame_held_out <= 1'b0;
    end else begin
      smp_ready_out  <= smp_ready;
      chirp_full_out <= chirp_full;
      frame_busy_out <= frame_busy;
      frame_held_out <= frame_held;
    end
  end

endmodule
