// Two-beat buffer at the sample input behind a registered s_axis_tready.
module dde_s_input_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,          // partitions are out of reset

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [2:0]  s_axis_tuser,

  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_last,
  output logic [2:0]  head_user,
  input  logic        head_pop
);

  logic        push;
  logic        pop;
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [1:0][67:0] entries;
  logic [67:0] head_entry;

  assign push       = s_axis_tvalid & s_axis_tready;
  assign pop        = head_pop & head_valid;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries <= '0;
    end else begin
      if (push & ~write_pointer)
        entries[0] <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
      if (push & write_pointer)
        entries[1] <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end
  end

  // POINTERS
  // tready is registered, so it is decided one beat ahead and needs a free entry left.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      if (push)
        write_pointer <= ~write_pointer;
      if (pop)
        read_pointer <= ~read_pointer;
      count         <= count_next;
      s_axis_tready <= enable & (count_next != 2'd2);
    end
  end

  assign head_entry = read_pointer ? entries[1] : entries[0];
  assign head_valid = (count != 2'd0);
  assign head_data  = head_entry[63:0];
  assign head_last  = head_entry[64];
  assign head_user  = head_entry[67:65];

endmodule
