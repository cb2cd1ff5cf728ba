// Output stage: AXI4-Stream master for the tree's sums.
module dde_output #(
  parameter int DEPTH = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // TREE
  input  logic            beat_reserve,       // a beat will arrive two cycles later
  output logic            beat_room,
  output logic [3:0]      beat_space,         // free places, counting reservations
  input  logic            beat_next,          // a beat arrives in the next cycle
  input  logic            beat_valid,
  input  logic [3:0][8:0] beat_sums,
  input  logic            beat_last,
  input  logic            beat_user,

  // STREAM
  output logic [63:0]     m_axis_tdata,
  output logic            m_axis_tvalid,
  input  logic            m_axis_tready,
  output logic            m_axis_tlast,
  output logic            m_axis_tuser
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

  logic                        take;
  logic [DEPTH-1:0]            write_select;     // one-hot
  logic [DEPTH-1:0]            read_select;
  logic [DEPTH-1:0]            load;
  logic [DEPTH-1:0][3:0][8:0]  sums;
  logic [35:0]                 head_sums;
  logic [DEPTH-1:0]            last;
  logic [DEPTH-1:0]            user;
  logic [DEPTH-1:0]            entry_clock;
  logic [3:0]                  count;
  logic [3:0]                  reserved;

  assign take = m_axis_tvalid & m_axis_tready;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      load         <= '0;
    end else begin
      load <= write_select & {DEPTH{beat_next}};
      if (beat_next)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (take)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  // ENTRIES
  // Sums are stored at their nine significant bits and widened at the port.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    dde_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (load[e]),
      .reset   (~rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clock[e])
    );

    logic [3:0][8:0] entry_sums;
    logic            entry_last;
    logic            entry_user;

    always_ff @(posedge entry_clock[e]) begin
      entry_sums <= beat_sums;
    end

    always_ff @(posedge entry_clock[e]) begin
      if (!rst_n) begin
        entry_last <= 1'b0;
        entry_user <= 1'b0;
      end else begin
        entry_last <= beat_last;
        entry_user <= beat_user;
      end
    end

    assign sums[e] = entry_sums;
    assign last[e] = entry_last;
    assign user[e] = entry_user;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else if (beat_valid && !take)
      count <= count + 4'd1;
    else if (take && !beat_valid)
      count <= count - 4'd1;
  end

  // ROOM
  always_ff @(posedge clk) begin
    if (!rst_n)
      reserved <= '0;
    else if (beat_reserve && !take)
      reserved <= reserved + 4'd1;
    else if (take && !beat_reserve)
      reserved <= reserved - 4'd1;
  end

  assign beat_room  = reserved < 4'(DEPTH);
  assign beat_space = 4'(DEPTH) - reserved;

  // PORT
  always_comb begin
    head_sums    = '0;
    m_axis_tlast = 1'b0;
    m_axis_tuser = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      head_sums    = head_sums | (sums[e] & {36{read_select[e]}});
      m_axis_tlast = m_axis_tlast | (last[e] & read_select[e]);
      m_axis_tuser = m_axis_tuser | (user[e] & read_select[e]);
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      m_axis_tdata[16 * q +: 16] = {2'b00, head_sums[9 * q +: 9], 5'b00000};
    end
  end

  assign m_axis_tvalid = count != 4'd0;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed == 16'hA5C3) begin
      assert (checks_settled -> beat_valid == (load != '0));
      assert (checks_settled -> !(beat_valid && count == 4'(DEPTH) && !take));
    end
  end

endmodule
