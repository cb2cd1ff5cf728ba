// Frame sequencer that issues the passes of a frame and runs the hand-shakes around them.
module dde_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  // FRAME CONTROL
  input  logic       frame_start,
  input  logic [3:0] frame_release,
  input  logic [3:0] chirp_full,
  output logic       busy,
  output logic       load_done,
  output logic [3:0] chirp_done,

  // PIPELINE STATE
  input  logic       drain_busy,
  input  logic       engine_busy,
  input  logic       detector_busy,

  // ISSUE
  output logic       issue_valid,
  output logic       issue_load,
  output logic       issue_chirp,
  output logic       issue_butterfly,
  output logic       issue_to_spectrum,
  output logic       issue_to_detector,
  output logic       issue_read_pair,
  output logic       issue_write_pair,
  output logic [7:0] issue_address0,     // bank 0 of the pair
  output logic [7:0] issue_address1,     // bank 1 of the pair
  output logic       issue_swap,         // lower operand in bank 1
  output logic [1:0] issue_write_mask,
  output logic [7:0] issue_twiddle,
  output logic       issue_conjugate,
  output logic [1:0] issue_block,
  output logic [7:0] issue_spectrum_address,
  output logic       issue_spectrum_element,
  output logic [7:0] issue_chirp_address,
  output logic       issue_chirp_element
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_ISSUE,
    STATE_FINISH
  } state_t;

  typedef enum logic [1:0] {
    PASS_LOAD,
    PASS_FORWARD,
    PASS_CHIRP,
    PASS_INVERSE
  } pass_t;

  state_t     state;
  pass_t      pass_kind;
  logic [3:0] pass_number;     // forward 0 to 8, inverse 0 to 5
  logic [1:0] block;
  logic [8:0] count;

  // PASS POSITION
  logic last_forward;
  logic last_inverse;
  logic last_count;
  logic pass_end;
  logic ready_to_issue;

  assign last_forward = pass_number == 4'd8;
  assign last_inverse = pass_number == 4'd5;
  assign last_count = (pass_kind == PASS_CHIRP) ? (count == 9'd511) : (count[7:0] == 8'd255);
  assign pass_end = (state == STATE_ISSUE) && last_count;

  // A pass starts once the last write of the one before has reached the banks.
  always_comb begin
    ready_to_issue = !drain_busy;
    if (pass_kind == PASS_CHIRP && !chirp_full[block]) begin
      ready_to_issue = 1'b0;
    end
    if (pass_kind == PASS_INVERSE && last_inverse && !frame_release[block]) begin
      ready_to_issue = 1'b0;
    end
  end

  // FRAME STATE
  // issue_valid is kept as a register of its own beside the state, because it opens the
  // engine's first clock gate and must come straight from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      issue_valid <= 1'b0;
      pass_kind <= PASS_LOAD;
      pass_number <= 4'd0;
      block <= 2'd0;
      count <= 9'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (frame_start) begin
            state <= STATE_ISSUE;
            issue_valid <= 1'b1;
            pass_kind <= PASS_LOAD;
            pass_number <= 4'd0;
            block <= 2'd0;
            count <= 9'd0;
          end
        end

        STATE_WAIT: begin
          if (ready_to_issue) begin
            state <= STATE_ISSUE;
            issue_valid <= 1'b1;
          end
        end

        STATE_ISSUE: begin
          if (!last_count) begin
            count <= count + 9'd1;
          end else begin
            count <= 9'd0;
            state <= STATE_WAIT;
            issue_valid <= 1'b0;
            case (pass_kind)
              PASS_LOAD: begin
                pass_kind <= PASS_FORWARD;
                pass_number <= 4'd0;
              end
              PASS_FORWARD: begin
                if (last_forward) begin
                  pass_kind <= PASS_CHIRP;
                  pass_number <= 4'd0;
                end else begin
                  pass_number <= pass_number + 4'd1;
                end
              end
              PASS_CHIRP: begin
                pass_kind <= PASS_INVERSE;
                pass_number <= 4'd0;
              end
              PASS_INVERSE: begin
                if (!last_inverse) begin
                  pass_number <= pass_number + 4'd1;
                end else if (block == 2'd3) begin
                  state <= STATE_FINISH;
                end else begin
                  pass_kind <= PASS_CHIRP;
                  pass_number <= 4'd0;
                  block <= block + 2'd1;
                end
              end
            endcase
          end
        end

        STATE_FINISH: begin
          if (!engine_busy && !detector_busy) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign busy = state != STATE_IDLE;

  // PASS EVENTS
  assign load_done = pass_end && pass_kind == PASS_LOAD;

  always_comb begin
    chirp_done = 4'd0;
    chirp_done[block] = pass_end && pass_kind == PASS_CHIRP;
  end

  // BUTTERFLY INDICES
  logic [3:0] span_shift;      // log2 of the span
  logic [7:0] butterfly;
  logic [7:0] low_mask;
  logic [8:0] lower_index;
  logic [7:0] upper_address;
  logic       lower_parity;

  always_comb begin
    if (pass_kind == PASS_FORWARD) begin
      span_shift = 4'd8 - pass_number;
    end else begin
      span_shift = 4'd5 - pass_number;
    end
  end

  // The sixth inverse pass takes fine samples n and n + 32 in order of n, so its
  // butterfly number is bit-reversed inside each fine channel.
  always_comb begin
    if (pass_kind == PASS_INVERSE && last_inverse) begin
      butterfly = {count[7:5], count[0], count[1], count[2], count[3], count[4]};
    end else begin
      butterfly = count[7:0];
    end
  end

  assign low_mask = 8'((9'd1 << span_shift) - 9'd1);
  assign lower_index = {butterfly & ~low_mask, 1'b0} | {1'b0, butterfly & low_mask};
  assign upper_address = 8'((lower_index | (9'd1 << span_shift)) >> 1);
  assign lower_parity = ^lower_index;

  // ISSUE
  assign issue_load = issue_valid && pass_kind == PASS_LOAD;
  assign issue_chirp = issue_valid && pass_kind == PASS_CHIRP;
  assign issue_butterfly = issue_valid && (pass_kind == PASS_FORWARD || pass_kind == PASS_INVERSE);
  assign issue_to_spectrum = issue_butterfly && pass_kind == PASS_FORWARD && last_forward;
  assign issue_to_detector = issue_butterfly && pass_kind == PASS_INVERSE && last_inverse;
  assign issue_read_pair = pass_number[0];
  assign issue_write_pair = issue_butterfly && !pass_number[0];
  assign issue_twiddle = 8'((butterfly & low_mask) << (4'd8 - span_shift));
  assign issue_conjugate = pass_kind == PASS_INVERSE;
  assign issue_block = block;

  // Chirp product j reads bin f = j + 256 (mod 512) at spectrum position bitrev9(f).
  assign issue_spectrum_address = {count[0], count[1], count[2], count[3], count[4], count[5], count[6], count[7]};
  assign issue_spectrum_element = !count[8];
  assign issue_chirp_address = {!count[8], count[7:1]};
  assign issue_chirp_element = count[0];

  // The load pass writes sample 2w where y0 goes and 2w + 1 where y1 goes. The chirp
  // pass writes y1 alone, and swap then points it at bank parity(j).
  always_comb begin
    case (pass_kind)
      PASS_LOAD: begin
        issue_address0 = count[7:0];
        issue_address1 = count[7:0];
        issue_swap = ^count;
        issue_write_mask = 2'b11;
      end
      PASS_CHIRP: begin
        issue_address0 = count[8:1];
        issue_address1 = count[8:1];
        issue_swap = !(^count);
        issue_write_mask = (^count) ? 2'b10 : 2'b01;
      end
      default: begin
        issue_address0 = lower_parity ? upper_address : lower_index[8:1];
        issue_address1 = lower_parity ? lower_index[8:1] : upper_address;
        issue_swap = lower_parity;
        issue_write_mask = 2'b11;
      end
    endcase
  end

endmodule
