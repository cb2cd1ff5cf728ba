// Output stage: AXI4-Stream master for the tree's sums.
module dde_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // TREE
  input  logic        beat_reserve,       // a beat will arrive in the next cycle
  output logic        beat_room,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  input  logic        beat_user,

  // STREAM
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser
);

  // A beat holds a place from its reservation until it leaves, three cycles at full rate.
  localparam int DEPTH = 4;

  logic [DEPTH-1:0][63:0] data;
  logic [DEPTH-1:0]       last;
  logic [DEPTH-1:0]       user;
  logic [2:0]             count;
  logic [2:0]             reserved;
  logic                   take;
  logic [DEPTH-1:0]       shift;
  logic [DEPTH-1:0]       load;
  logic [DEPTH-1:0]       entry_clock;

  assign take = m_axis_tvalid & m_axis_tready;

  // QUEUE
  // Entry 0 drives the port, and the queue moves down as beats leave. A new beat lands above the last one kept.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      shift[e] = take & ~(beat_valid & 3'(e + 1) == count);
      load[e]  = take | (beat_valid & 3'(e) == count);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [63:0] above_data;
    logic        above_last;
    logic        above_user;

    if (e < DEPTH - 1) begin : g_above
      assign above_data = data[e + 1];
      assign above_last = last[e + 1];
      assign above_user = user[e + 1];
    end else begin : g_top
      assign above_data = beat_data;
      assign above_last = beat_last;
      assign above_user = beat_user;
    end

    dde_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (load[e]),
      .reset   (~rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clock[e])
    );

    logic [63:0] entry_data;
    logic        entry_last;
    logic        entry_user;

    always_ff @(posedge entry_clock[e]) begin
      entry_data <= shift[e] ? above_data : beat_data;
    end

    always_ff @(posedge entry_clock[e]) begin
      if (!rst_n) begin
        entry_last <= 1'b0;
        entry_user <= 1'b0;
      end else begin
        entry_last <= shift[e] ? above_last : beat_last;
        entry_user <= shift[e] ? above_user : beat_user;
      end
    end

    assign data[e] = entry_data;
    assign last[e] = entry_last;
    assign user[e] = entry_user;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else if (beat_valid && !take)
      count <= count + 3'd1;
    else if (take && !beat_valid)
      count <= count - 3'd1;
  end

  // ROOM
  always_ff @(posedge clk) begin
    if (!rst_n)
      reserved <= '0;
    else if (beat_reserve && !take)
      reserved <= reserved + 3'd1;
    else if (take && !beat_reserve)
      reserved <= reserved - 3'd1;
  end

  assign beat_room = reserved < 3'(DEPTH);

  assign m_axis_tdata  = data[0];
  assign m_axis_tvalid = count != 3'd0;
  assign m_axis_tlast  = last[0];
  assign m_axis_tuser  = user[0];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(beat_valid && count == 3'(DEPTH) && !take));
  end

endmodule
