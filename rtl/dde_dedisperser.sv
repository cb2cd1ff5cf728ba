// Dedispersion datapath: collector, tree sum, output stage and the six 256x256 RAMs.
module dde_dedisperser #(
  parameter int TREE_LANES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // PARTITIONS
  input  logic [3:0][1:0]  pwr_valid,
  input  logic [3:0][15:0] pwr_data,
  input  logic [3:0][1:0]  pwr_block,
  input  logic [3:0][2:0]  pwr_channel,
  input  logic [3:0][11:0] pwr_position,
  input  logic [3:0]       pwr_last,
  output logic [3:0]       frame_release,

  // FRAME CONTROL
  input  logic             frame_start,
  input  logic             frame_parity,
  input  logic             frame_filled,
  output logic             collector_idle,
  output logic             tree_busy,

  // CHIRP GENERATOR
  input  logic [3:0][39:0] chirp_offsets,

  // OUTPUT STREAM
  output logic [63:0]      m_axis_tdata,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic             m_axis_tlast,
  output logic             m_axis_tuser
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

  logic [8:0]        unit_rst_n;          // collector, collect RAMs 0 to 3, tree RAMs A and B, tree, output
  logic [3:0]        block_ready;
  logic [3:0]        block_user;
  logic [3:0][2:0]   block_position;
  logic [3:0][39:0]  block_offsets;
  logic              block_taken;
  logic              block_read;
  logic [1:0]        block_index;
  logic [3:0]        ram_request;
  logic              ram_write;
  logic [7:0]        ram_address;
  logic [255:0]      ram_data;
  logic              collect_read;
  logic [7:0]        collect_address;
  logic [3:0][255:0] collect_data;
  logic              tree_read;
  logic              tree_read_ram;
  logic [7:0]        tree_read_address;
  logic              tree_write;
  logic              tree_write_ram;
  logic [7:0]        tree_write_address;
  logic [255:0]      tree_write_data;
  logic [1:0][255:0] tree_data;
  logic              beat_room;
  logic [3:0]        beat_space;
  logic              beat_reserve;
  logic              beat_next;
  logic              beat_valid;
  logic [3:0][8:0]   beat_sums;
  logic              beat_last;
  logic              beat_user;

  // RESET
  // Every clock gate takes its local reset from a flop, so the whole dedisperser sees rst_n one cycle later.
  // The stage carries the reset level itself, like the partition links, in one copy for each unit.
  for (genvar u = 0; u < 9; u++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk) begin
      unit_rst_n[u] <= rst_n;
    end
  end

  dde_collector u_collector (
    .clk            (clk),
    .rst_n          (unit_rst_n[0]),
    .scan_en        (scan_en),
    .pwr_valid      (pwr_valid),
    .pwr_data       (pwr_data),
    .pwr_block      (pwr_block),
    .pwr_channel    (pwr_channel),
    .pwr_position   (pwr_position),
    .pwr_last       (pwr_last),
    .frame_release  (frame_release),
    .frame_start    (frame_start),
    .frame_parity   (frame_parity),
    .frame_filled   (frame_filled),
    .collector_idle (collector_idle),
    .chirp_offsets  (chirp_offsets),
    .block_ready    (block_ready),
    .block_user     (block_user),
    .block_position (block_position),
    .block_offsets  (block_offsets),
    .block_taken    (block_taken),
    .block_read     (block_read),
    .block_index    (block_index),
    .ram_request    (ram_request),
    .ram_write      (ram_write),
    .ram_address    (ram_address),
    .ram_data       (ram_data),
    .ram_read_data  (collect_data)
  );

  // COLLECT RAMS
  for (genvar k = 0; k < 4; k++) begin : g_collect
    dde_t_collect_ram u_ram (
      .clk             (clk),
      .rst_n           (unit_rst_n[1 + k]),
      .scan_en         (scan_en),
      .tree_owner      (~frame_release[k]),
      .tree_read       (collect_read && block_index == 2'(k)),
      .tree_address    (collect_address),
      .collect_request (ram_request[k]),
      .collect_write   (ram_write),
      .collect_address (ram_address),
      .collect_data    (ram_data),
      .read_data       (collect_data[k])
    );
  end

  // TREE RAMS
  for (genvar t = 0; t < 2; t++) begin : g_tree
    dde_t_tree_ram u_ram (
      .clk           (clk),
      .rst_n         (unit_rst_n[5 + t]),
      .scan_en       (scan_en),
      .read          (tree_read && tree_read_ram == 1'(t)),
      .read_address  (tree_read_address),
      .write         (tree_write && tree_write_ram == 1'(t)),
      .write_address (tree_write_address),
      .write_data    (tree_write_data),
      .read_data     (tree_data[t])
    );
  end

  dde_tree_sum #(
    .TREE_LANES (TREE_LANES)
  ) u_tree (
    .clk                (clk),
    .rst_n              (unit_rst_n[7]),
    .scan_en            (scan_en),
    .block_ready        (block_ready),
    .block_user         (block_user),
    .block_position     (block_position),
    .block_offsets      (block_offsets),
    .block_taken        (block_taken),
    .block_read         (block_read),
    .block_index        (block_index),
    .busy               (tree_busy),
    .collect_read       (collect_read),
    .collect_address    (collect_address),
    .collect_data       (collect_data),
    .tree_read          (tree_read),
    .tree_read_ram      (tree_read_ram),
    .tree_read_address  (tree_read_address),
    .tree_write         (tree_write),
    .tree_write_ram     (tree_write_ram),
    .tree_write_address (tree_write_address),
    .tree_write_data    (tree_write_data),
    .tree_data          (tree_data),
    .beat_room          (beat_room),
    .beat_space         (beat_space),
    .beat_reserve       (beat_reserve),
    .beat_next          (beat_next),
    .beat_valid         (beat_valid),
    .beat_sums          (beat_sums),
    .beat_last          (beat_last),
    .beat_user          (beat_user)
  );

  // A beat holds an output place for four cycles from its reservation, so four places keep the stream at full
  // rate. At 8 lanes the last pass hands back its queue credit early only with room for three more beats.
  dde_output #(
    .DEPTH (TREE_LANES == 8 ? 6 : 4)
  ) u_output (
    .clk           (clk),
    .rst_n         (unit_rst_n[8]),
    .scan_en       (scan_en),
    .beat_reserve  (beat_reserve),
    .beat_room     (beat_room),
    .beat_space    (beat_space),
    .beat_next     (beat_next),
    .beat_valid    (beat_valid),
    .beat_sums     (beat_sums),
    .beat_last     (beat_last),
    .beat_user     (beat_user),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed == 16'hA5C3)
      assert (checks_settled -> !(TREE_LANES != 8 && TREE_LANES != 16 && TREE_LANES != 32));
  end

endmodule
