// Sprat-DDE top level: spine units, four partitions and the dedisperser.
module sprat_dde #(
  parameter int TREE_LANES = 8     // nearest the planned size of the top; see the run record of the first synthesis
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [2:0]  s_axis_tuser,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic [51:0] scan_in,
  output logic [51:0] scan_out
);

  // RESETS
  logic core_rst_n;
  logic reg_rst_from_core_n;
  logic reg_rst_from_port_n;
  logic reg_side_rst_n;

  dde_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  dde_reset_sync u_reg_reset_sync_core (
    .clk         (reg_clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (reg_rst_from_core_n)
  );

  dde_reset_sync u_reg_reset_sync_port (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .sync_rst_n  (reg_rst_from_port_n)
  );

  assign reg_side_rst_n = reg_rst_from_core_n & reg_rst_from_port_n;

  // REGISTER PORT AND REGISTER FILE
  logic             access_valid;
  logic             access_write;
  logic [13:0]      access_word;
  logic [31:0]      access_wdata;
  logic [31:0]      access_rdata;
  logic             run;
  logic [4:0]       det_shift;
  logic [7:0][31:0] chan_c2;
  logic [7:0][31:0] chan_c3;
  logic [3:0][31:0] dm_const;
  logic [3:0][39:0] dm_offsets;
  logic             error_wrong_channel;
  logic             error_early_last;
  logic             error_late_last;
  logic             input_discarded;
  logic             status_busy;
  logic             input_waiting;
  logic             tree_busy;
  logic [3:0]       dm_copied;

  dde_reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_side_rst_n),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_word  (access_word),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  dde_reg_file u_reg_file (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_word         (access_word),
    .access_wdata        (access_wdata),
    .access_rdata        (access_rdata),
    .error_wrong_channel (error_wrong_channel),
    .error_early_last    (error_early_last),
    .error_late_last     (error_late_last),
    .discarded           (input_discarded),
    .status_busy         (status_busy),
    .status_waiting      (input_waiting),
    .status_tree         (tree_busy),
    .dm_copied           (dm_copied),
    .run                 (run),
    .det_shift           (det_shift),
    .chan_c2             (chan_c2),
    .chan_c3             (chan_c3),
    .dm_const            (dm_const),
    .dm_offsets          (dm_offsets)
  );

  // PARTITION LINKS
  // Spine side of each link, partition p on index p. The powers go straight to the
  // dedisperser, which registers them on arrival.
  logic [3:0]        partition_rst_n;
  logic [3:0]        smp_valid_spine;
  logic [7:0]        smp_index_spine;
  logic [63:0]       smp_data_spine;
  logic [3:0]        smp_commit_spine;
  logic [3:0]        chirp_valid_spine;
  logic [1:0]        chirp_bank_spine;
  logic [8:0]        chirp_index_spine;
  logic [31:0]       chirp_data_spine;
  logic              frame_start_spine;
  logic [3:0]        frame_release_spine;
  logic [3:0]        smp_ready_spine;
  logic [3:0][3:0]   chirp_full_spine;
  logic [3:0]        frame_busy_spine;
  logic [3:0]        frame_held_spine;

  // Partition side
  logic [3:0]        smp_valid;
  logic [3:0][7:0]   smp_index;
  logic [3:0][63:0]  smp_data;
  logic [3:0]        smp_commit;
  logic [3:0]        smp_ready;
  logic [3:0]        chirp_valid;
  logic [3:0][1:0]   chirp_bank;
  logic [3:0][8:0]   chirp_index;
  logic [3:0][31:0]  chirp_data;
  logic [3:0][3:0]   chirp_full;
  logic [3:0][1:0]   pwr_valid;
  logic [3:0][15:0]  pwr_data;
  logic [3:0][1:0]   pwr_block;
  logic [3:0][2:0]   pwr_channel;
  logic [3:0][11:0]  pwr_position;
  logic [3:0]        pwr_last;
  logic [3:0]        frame_start;
  logic [3:0][3:0]   frame_release;
  logic [3:0]        frame_busy;
  logic [3:0]        frame_held;
  logic [3:0][4:0]   cfg_det_shift;

  for (genvar p = 0; p < 4; p++) begin : g_link
    dde_s_link u_link (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .partition_rst_n  (partition_rst_n[p]),
      .smp_valid_in     (smp_valid_spine[p]),
      .smp_index_in     (smp_index_spine),
      .smp_data_in      (smp_data_spine),
      .smp_commit_in    (smp_commit_spine[p]),
      .chirp_valid_in   (chirp_valid_spine[p]),
      .chirp_bank_in    (chirp_bank_spine),
      .chirp_index_in   (chirp_index_spine),
      .chirp_data_in    (chirp_data_spine),
      .frame_start_in   (frame_start_spine),
      .frame_release_in (frame_release_spine),
      .cfg_det_shift_in (det_shift),
      .smp_ready_out    (smp_ready_spine[p]),
      .chirp_full_out   (chirp_full_spine[p]),
      .frame_busy_out   (frame_busy_spine[p]),
      .frame_held_out   (frame_held_spine[p]),
      .smp_valid        (smp_valid[p]),
      .smp_index        (smp_index[p]),
      .smp_data         (smp_data[p]),
      .smp_commit       (smp_commit[p]),
      .chirp_valid      (chirp_valid[p]),
      .chirp_bank       (chirp_bank[p]),
      .chirp_index      (chirp_index[p]),
      .chirp_data       (chirp_data[p]),
      .frame_start      (frame_start[p]),
      .frame_release    (frame_release[p]),
      .cfg_det_shift    (cfg_det_shift[p]),
      .smp_ready        (smp_ready[p]),
      .chirp_full       (chirp_full[p]),
      .frame_busy       (frame_busy[p]),
      .frame_held       (frame_held[p])
    );
  end

  // INPUT DISTRIBUTOR
  logic       commit_valid;
  logic [1:0] commit_partition;
  logic       commit_filled;

  dde_distributor u_distributor (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .partition_rst_n     (partition_rst_n[0]),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tuser        (s_axis_tuser),
    .smp_valid           (smp_valid_spine),
    .smp_index           (smp_index_spine),
    .smp_data            (smp_data_spine),
    .smp_commit          (smp_commit_spine),
    .smp_ready           (smp_ready_spine),
    .frame_held          (frame_held_spine),
    .commit_valid        (commit_valid),
    .commit_partition    (commit_partition),
    .commit_filled       (commit_filled),
    .error_wrong_channel (error_wrong_channel),
    .error_early_last    (error_early_last),
    .error_late_last     (error_late_last),
    .discarded           (input_discarded),
    .waiting             (input_waiting)
  );

  // CHIRP GENERATOR
  logic [3:0][39:0] chirp_offsets;
  logic             refill_busy;
  logic             frames_busy;

  dde_chirp_gen u_chirp_gen (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .run           (run),
    .frame_running (frames_busy),
    .chan_c2       (chan_c2),
    .chan_c3       (chan_c3),
    .dm_const      (dm_const),
    .dm_offsets    (dm_offsets),
    .chirp_full    (chirp_full_spine),
    .chirp_valid   (chirp_valid_spine),
    .chirp_bank    (chirp_bank_spine),
    .chirp_index   (chirp_index_spine),
    .chirp_data    (chirp_data_spine),
    .chirp_offsets (chirp_offsets),
    .dm_copied     (dm_copied),
    .refill_busy   (refill_busy)
  );

  // FRAME CONTROL
  logic [3:0] bank_zero_full;
  logic       frame_parity;
  logic       frame_filled;
  logic       collector_idle;

  for (genvar p = 0; p < 4; p++) begin : g_bank_zero
    assign bank_zero_full[p] = chirp_full_spine[p][0];
  end

  dde_frame_ctrl u_frame_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .run              (run),
    .frame_held       (frame_held_spine),
    .frame_busy       (frame_busy_spine),
    .bank_zero_full   (bank_zero_full),
    .collector_idle   (collector_idle),
    .commit_valid     (commit_valid),
    .commit_partition (commit_partition),
    .commit_filled    (commit_filled),
    .frame_start      (frame_start_spine),
    .frame_parity     (frame_parity),
    .frame_filled     (frame_filled),
    .frames_busy      (frames_busy)
  );

  assign status_busy = frames_busy | refill_busy;

  // PARTITIONS
  dde_partition u_partition_0 (
    .clk           (clk),
    .rst_n         (partition_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
    .smp_valid     (smp_valid[0]),
    .smp_index     (smp_index[0]),
    .smp_data      (smp_data[0]),
    .smp_commit    (smp_commit[0]),
    .smp_ready     (smp_ready[0]),
    .chirp_valid   (chirp_valid[0]),
    .chirp_bank    (chirp_bank[0]),
    .chirp_index   (chirp_index[0]),
    .chirp_data    (chirp_data[0]),
    .chirp_full    (chirp_full[0]),
    .pwr_valid     (pwr_valid[0]),
    .pwr_data      (pwr_data[0]),
    .pwr_block     (pwr_block[0]),
    .pwr_channel   (pwr_channel[0]),
    .pwr_position  (pwr_position[0]),
    .pwr_last      (pwr_last[0]),
    .frame_start   (frame_start[0]),
    .frame_release (frame_release[0]),
    .frame_busy    (frame_busy[0]),
    .frame_held    (frame_held[0]),
    .cfg_det_shift (cfg_det_shift[0])
  );

  dde_partition u_partition_1 (
    .clk           (clk),
    .rst_n         (partition_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .smp_valid     (smp_valid[1]),
    .smp_index     (smp_index[1]),
    .smp_data      (smp_data[1]),
    .smp_commit    (smp_commit[1]),
    .smp_ready     (smp_ready[1]),
    .chirp_valid   (chirp_valid[1]),
    .chirp_bank    (chirp_bank[1]),
    .chirp_index   (chirp_index[1]),
    .chirp_data    (chirp_data[1]),
    .chirp_full    (chirp_full[1]),
    .pwr_valid     (pwr_valid[1]),
    .pwr_data      (pwr_data[1]),
    .pwr_block     (pwr_block[1]),
    .pwr_channel   (pwr_channel[1]),
    .pwr_position  (pwr_position[1]),
    .pwr_last      (pwr_last[1]),
    .frame_start   (frame_start[1]),
    .frame_release (frame_release[1]),
    .frame_busy    (frame_busy[1]),
    .frame_held    (frame_held[1]),
    .cfg_det_shift (cfg_det_shift[1])
  );

  dde_partition u_partition_2 (
    .clk           (clk),
    .rst_n         (partition_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .smp_valid     (smp_valid[2]),
    .smp_index     (smp_index[2]),
    .smp_data      (smp_data[2]),
    .smp_commit    (smp_commit[2]),
    .smp_ready     (smp_ready[2]),
    .chirp_valid   (chirp_valid[2]),
    .chirp_bank    (chirp_bank[2]),
    .chirp_index   (chirp_index[2]),
    .chirp_data    (chirp_data[2]),
    .chirp_full    (chirp_full[2]),
    .pwr_valid     (pwr_valid[2]),
    .pwr_data      (pwr_data[2]),
    .pwr_block     (pwr_block[2]),
    .pwr_channel   (pwr_channel[2]),
    .pwr_position  (pwr_position[2]),
    .pwr_last      (pwr_last[2]),
    .frame_start   (frame_start[2]),
    .frame_release (frame_release[2]),
    .frame_busy    (frame_busy[2]),
    .frame_held    (frame_held[2]),
    .cfg_det_shift (cfg_det_shift[2])
  );

  dde_partition u_partition_3 (
    .clk           (clk),
    .rst_n         (partition_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .smp_valid     (smp_valid[3]),
    .smp_index     (smp_index[3]),
    .smp_data      (smp_data[3]),
    .smp_commit    (smp_commit[3]),
    .smp_ready     (smp_ready[3]),
    .chirp_valid   (chirp_valid[3]),
    .chirp_bank    (chirp_bank[3]),
    .chirp_index   (chirp_index[3]),
    .chirp_data    (chirp_data[3]),
    .chirp_full    (chirp_full[3]),
    .pwr_valid     (pwr_valid[3]),
    .pwr_data      (pwr_data[3]),
    .pwr_block     (pwr_block[3]),
    .pwr_channel   (pwr_channel[3]),
    .pwr_position  (pwr_position[3]),
    .pwr_last      (pwr_last[3]),
    .frame_start   (frame_start[3]),
    .frame_release (frame_release[3]),
    .frame_busy    (frame_busy[3]),
    .frame_held    (frame_held[3]),
    .cfg_det_shift (cfg_det_shift[3])
  );

  // DEDISPERSER
  dde_dedisperser #(
    .TREE_LANES (TREE_LANES)
  ) u_dedisperser (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .pwr_valid      (pwr_valid),
    .pwr_data       (pwr_data),
    .pwr_block      (pwr_block),
    .pwr_channel    (pwr_channel),
    .pwr_position   (pwr_position),
    .pwr_last       (pwr_last),
    .frame_release  (frame_release_spine),
    .frame_start    (frame_start_spine),
    .frame_parity   (frame_parity),
    .frame_filled   (frame_filled),
    .collector_idle (collector_idle),
    .tree_busy      (tree_busy),
    .chirp_offsets  (chirp_offsets),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser)
  );

  // The top's own chains are stitched in layout.
  assign scan_out[51:32] = '0;

endmodule
