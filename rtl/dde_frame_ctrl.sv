// Frame control: starts each frame in all four partitions at once.
module dde_frame_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       run,
  input  logic [3:0] frame_held,       // partition outputs through the return pipeline
  input  logic [3:0] frame_busy,
  input  logic [3:0] bank_zero_full,   // chirp_full[0] of each partition
  input  logic       collector_idle,

  input  logic       commit_valid,
  input  logic [1:0] commit_partition,
  input  logic       commit_filled,

  output logic       frame_start,
  output logic       frame_parity,     // 0 for an even frame
  output logic       frame_filled,
  output logic       frames_busy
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

  // A started partition shows frame_busy only some cycles later, so the next start
  // also waits until every partition has been seen busy.
  logic [3:0] busy_seen;
  logic       odd_next;
  logic [3:0] filled;
  logic       blocks_ready;
  logic       start_now;

  assign blocks_ready = (&frame_held) & ~(|frame_busy) & (&busy_seen) & collector_idle;
  assign start_now    = run & blocks_ready & (&bank_zero_full);
  assign frames_busy  = (|frame_busy) | ~(&busy_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_seen    <= '1;
      odd_next     <= 1'b0;
      filled       <= '0;
      frame_start  <= 1'b0;
      frame_parity <= 1'b0;
      frame_filled <= 1'b0;
    end else begin
      frame_start <= start_now;
      if (start_now) begin
        busy_seen    <= '0;
        odd_next     <= ~odd_next;
        frame_parity <= odd_next;
        frame_filled <= |filled;
      end else begin
        busy_seen <= busy_seen | frame_busy;
      end

      if (commit_valid)
        filled[commit_partition] <= commit_filled;
    end
  end

  // CHECKS
  // Once RUN has been set for more than two frames, bank 0 is refilled long before
  // the frame ends, so it must never be what holds a start.
  logic [1:0] frames_in_run;

  always_ff @(posedge clk) begin
    if (!rst_n)
      frames_in_run <= '0;
    else if (!run)
      frames_in_run <= '0;
    else if (start_now & (frames_in_run != 2'd3))
      frames_in_run <= frames_in_run + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed == 16'hA5C3 && run && blocks_ready && frames_in_run == 2'd3)
      start_not_held_by_bank_zero: assert (checks_settled -> &bank_zero_full);
  end

endmodule
