// Chirp generator: refills the chirp banks of all four partitions, one coefficient per cycle.
module dde_chirp_gen (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             run,
  input  logic             frame_running,   // refills of a running frame's banks 1 to 3 go on without RUN
  input  logic [7:0][31:0] chan_c2,
  input  logic [7:0][31:0] chan_c3,
  input  logic [3:0][31:0] dm_const,
  input  logic [3:0][39:0] dm_offsets,
  input  logic [3:0][3:0]  chirp_full,      // [partition][bank], through the return pipeline

  output logic [3:0]       chirp_valid,     // one valid a partition, the rest is broadcast
  output logic [1:0]       chirp_bank,
  output logic [8:0]       chirp_index,
  output logic [31:0]      chirp_data,
  output logic [3:0][39:0] chirp_offsets,   // offsets of the copy in use for each bank
  output logic [3:0]       dm_copied,       // DM block k is copied this cycle
  output logic             refill_busy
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

  // REFILL CONTROL
  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    PREPARE,
    STREAM
  } state_t;

  state_t     state;
  logic [1:0] bank;
  logic [3:0] odd_next;          // the next refill of bank k prepares an odd frame
  logic [3:0][3:0] bank_full;    // [bank][partition]
  logic [3:0][3:0] full_before;
  logic [3:0][3:0] full_rose;    // seen rising since the bank's last refill
  logic [1:0] stream_partition;
  logic [8:0] stream_index;
  logic       stream_last;
  logic       bank_free;
  logic       refill_start;

  for (genvar k = 0; k < 4; k++) begin : g_bank_full
    for (genvar p = 0; p < 4; p++) begin : g_partition
      assign bank_full[k][p] = chirp_full[p][k];
    end
  end

  // Bank 0 is refilled for the next frame, so only RUN lets it start. While a frame runs,
  // a refill of bank 1 to 3 is for that frame, which waits for it to complete.
  assign bank_free = (run | (frame_running & (bank != 2'd0))) & ~(|bank_full[bank]) & (&full_rose[bank]);

  assign refill_start = (state == IDLE) & bank_free;
  assign stream_last  = (state == STREAM) & (stream_index == 9'd255);

  // Preparation of the next partition's start values
  logic       prepare_start;
  logic [2:0] prepare_channel;
  logic       prepare_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= IDLE;
      bank             <= '0;
      odd_next         <= '0;
      stream_partition <= '0;
      stream_index     <= '0;
      prepare_start    <= 1'b0;
      prepare_channel  <= '0;
    end else begin
      prepare_start <= 1'b0;
      case (state)
        IDLE: begin
          stream_partition <= '0;
          if (refill_start)
            state <= LAUNCH;
        end

        LAUNCH: begin
          prepare_start   <= 1'b1;
          prepare_channel <= {odd_next[bank], 2'd0};
          state           <= PREPARE;
        end

        PREPARE: begin
          stream_index <= 9'd256;
          if (prepare_ready & ~prepare_start)
            state <= STREAM;
        end

        STREAM: begin
          stream_index <= stream_index + 9'd1;
          if (stream_index == 9'd256 & stream_partition != 2'd3) begin
            prepare_start   <= 1'b1;
            prepare_channel <= {odd_next[bank], stream_partition + 2'd1};
          end
          if (stream_last) begin
            stream_partition <= stream_partition + 2'd1;
            if (stream_partition == 2'd3) begin
              odd_next[bank] <= ~odd_next[bank];
              bank           <= bank + 2'd1;
              state          <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_before <= '0;
      full_rose   <= '1;
    end else begin
      full_before <= bank_full;
      for (int k = 0; k < 4; k++) begin
        if (refill_start & (bank == 2'(k)))
          full_rose[k] <= '0;
        else
          full_rose[k] <= full_rose[k] | (bank_full[k] & ~full_before[k]);
      end
    end
  end

  // DM COPIES
  // The setting is copied only for an even frame and kept for the odd one, so both
  // halves of a sub-band block use one setting. The copy is taken in the launch cycle.
  logic [3:0][31:0] dm_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dm_copied <= '0;
    end else begin
      for (int k = 0; k < 4; k++)
        dm_copied[k] <= refill_start & (bank == 2'(k)) & ~odd_next[k];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_copy
    logic        copy_clk;
    logic [31:0] dm_value;
    logic [39:0] offsets_value;

    dde_clock_gate u_copy_gate (
      .clk     (clk),
      .enable  (dm_copied[k]),
      .reset   (~rst_n),
      .scan_en (scan_en),
      .gclk    (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (!rst_n) begin
        dm_value      <= '0;
        offsets_value <= '0;
      end else begin
        dm_value      <= dm_const[k];
        offsets_value <= dm_offsets[k];
      end
    end

    assign dm_copy[k]       = dm_value;
    assign chirp_offsets[k] = offsets_value;
  end

  // DATAPATH CLOCK
  // Every datapath load follows a busy cycle, so the gate opens on busy registered.
  logic       datapath_on;
  logic       datapath_clk;
  logic [1:0] pipe_valid;

  assign refill_busy = (state != IDLE) | (|pipe_valid) | (|chirp_valid);

  always_ff @(posedge clk) begin
    if (!rst_n)
      datapath_on <= 1'b0;
    else
      datapath_on <= refill_busy;
  end

  dde_clock_gate u_datapath_gate (
    .clk     (clk),
    .enable  (datapath_on),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  // START VALUES
  // A2 and A3 by shift and add, one bit of D a cycle. An arithmetic shift of the
  // partial sum drops exactly the low product bits, so 32 steps leave floor(D*C/2^32).
  typedef enum logic [1:0] {
    PREP_IDLE,
    PREP_MULTIPLY,
    PREP_TERMS,
    PREP_READY
  } prepare_state_t;

  prepare_state_t     prepare_state;
  logic [4:0]         step;
  logic [31:0]        multiplier;
  logic signed [33:0] multiplicand_2;
  logic signed [33:0] multiplicand_3;
  logic signed [33:0] partial_2;
  logic signed [33:0] partial_3;
  logic signed [33:0] sum_2;
  logic signed [33:0] sum_3;
  logic [31:0]        a2;
  logic [31:0]        a3;

  assign sum_2         = partial_2 + (multiplier[0] ? multiplicand_2 : 34'sd0);
  assign sum_3         = partial_3 + (multiplier[0] ? multiplicand_3 : 34'sd0);
  assign a2            = partial_2[31:0];
  assign a3            = partial_3[31:0];
  assign prepare_ready = (prepare_state == PREP_READY);

  // Values at v = -256, all modulo 2^32, built one term a cycle:
  // phi = 2^16 A2 - 2^24 A3, first difference -511 A2 + 195841 A3,
  // second difference 2 A2 - 1530 A3, third difference 6 A3.
  logic [3:0]  term_step;
  logic [1:0]  term_target;    // 0 phi, 1 first, 2 second, 3 third difference
  logic        term_load;
  logic        term_negate;
  logic [31:0] term_operand;
  logic [31:0] term_base;
  logic [31:0] term_sum;
  logic [31:0] next_phi;
  logic [31:0] next_first;
  logic [31:0] next_second;
  logic [31:0] next_third;

  assign term_step = step[3:0];

  always_comb begin
    term_target  = 2'd0;
    term_load    = 1'b0;
    term_negate  = 1'b0;
    term_operand = a3;
    case (term_step)
      4'd0: begin
        term_load    = 1'b1;
        term_operand = a2 << 16;
      end
      4'd1: begin
        term_negate  = 1'b1;
        term_operand = a3 << 24;
      end
      4'd2: begin
        term_target  = 2'd3;
        term_load    = 1'b1;
        term_operand = a3 << 2;
      end
      4'd3: begin
        term_target  = 2'd3;
        term_operand = a3 << 1;
      end
      4'd4: begin
        term_target  = 2'd2;
        term_load    = 1'b1;
        term_operand = a2 << 1;
      end
      4'd5: begin
        term_target  = 2'd2;
        term_negate  = 1'b1;
        term_operand = a3 << 10;
      end
      4'd6: begin
        term_target  = 2'd2;
        term_negate  = 1'b1;
        term_operand = a3 << 9;
      end
      4'd7: begin
        term_target  = 2'd2;
        term_operand = a3 << 2;
      end
      4'd8: begin
        term_target  = 2'd2;
        term_operand = a3 << 1;
      end
      4'd9: begin
        term_target  = 2'd1;
        term_load    = 1'b1;
        term_operand = a2;
      end
      4'd10: begin
        term_target  = 2'd1;
        term_negate  = 1'b1;
        term_operand = a2 << 9;
      end
      4'd11: begin
        term_target  = 2'd1;
        term_operand = a3 << 17;
      end
      4'd12: begin
        term_target  = 2'd1;
        term_operand = a3 << 16;
      end
      4'd13: begin
        term_target  = 2'd1;
        term_negate  = 1'b1;
        term_operand = a3 << 9;
      end
      4'd14: begin
        term_target  = 2'd1;
        term_negate  = 1'b1;
        term_operand = a3 << 8;
      end
      default: begin
        term_target  = 2'd1;
        term_operand = a3;
      end
    endcase
  end

  // The operand is registered before the add to keep the operand mux and the adder
  // in separate cycles. A step reads its target only in the add cycle, after the
  // previous step has written it.
  logic        add_valid;
  logic [1:0]  add_target;
  logic        add_load;
  logic        add_negate;
  logic [31:0] add_operand;

  always_comb begin
    case (add_target)
      2'd0: term_base = next_phi;
      2'd1: term_base = next_first;
      2'd2: term_base = next_second;
      default: term_base = next_third;
    endcase
    if (add_load)
      term_base = 32'd0;
  end

  assign term_sum = term_base + add_operand + {31'd0, add_negate};

  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      prepare_state  <= PREP_IDLE;
      step           <= '0;
      multiplier     <= '0;
      multiplicand_2 <= '0;
      multiplicand_3 <= '0;
      partial_2      <= '0;
      partial_3      <= '0;
    end else begin
      case (prepare_state)
        PREP_IDLE, PREP_READY: begin
          if (prepare_start) begin
            multiplier     <= dm_copy[bank];
            multiplicand_2 <= 34'(signed'(chan_c2[prepare_channel]));
            multiplicand_3 <= 34'(signed'(chan_c3[prepare_channel]));
            partial_2      <= '0;
            partial_3      <= '0;
            step           <= '0;
            prepare_state  <= PREP_MULTIPLY;
          end
        end

        PREP_MULTIPLY: begin
          partial_2  <= sum_2 >>> 1;
          partial_3  <= sum_3 >>> 1;
          multiplier <= multiplier >> 1;
          step       <= step + 5'd1;
          if (step == 5'd31)
            prepare_state <= PREP_TERMS;
        end

        PREP_TERMS: begin
          step <= step + 5'd1;
          if (step == 5'd16)
            prepare_state <= PREP_READY;
        end

        default: begin
          prepare_state <= PREP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      add_valid   <= 1'b0;
      add_target  <= '0;
      add_load    <= 1'b0;
      add_negate  <= 1'b0;
      add_operand <= '0;
      next_phi    <= '0;
      next_first  <= '0;
      next_second <= '0;
      next_third  <= '0;
    end else begin
      add_valid   <= (prepare_state == PREP_TERMS) & (step != 5'd16);
      add_target  <= term_target;
      add_load    <= term_load;
      add_negate  <= term_negate;
      add_operand <= term_operand ^ {32{term_negate}};
      if (add_valid) begin
        case (add_target)
          2'd0: next_phi <= term_sum;
          2'd1: next_first <= term_sum;
          2'd2: next_second <= term_sum;
          default: next_third <= term_sum;
        endcase
      end
    end
  end

  // PHASE BY FORWARD DIFFERENCES
  logic [31:0] phase;
  logic [31:0] first_difference;
  logic [31:0] second_difference;
  logic [31:0] third_difference;
  logic        load_start;

  assign load_start = ((state == PREPARE) & prepare_ready & ~prepare_start) | (stream_last & (stream_partition != 2'd3));

  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      phase             <= '0;
      first_difference  <= '0;
      second_difference <= '0;
      third_difference  <= '0;
    end else if (load_start) begin
      phase             <= next_phi;
      first_difference  <= next_first;
      second_difference <= next_second;
      third_difference  <= next_third;
    end else begin
      phase             <= phase + first_difference;
      first_difference  <= first_difference + second_difference;
      second_difference <= second_difference + third_difference;
    end
  end

  // COEFFICIENT PIPELINE
  // Stage 1 rounds the phase to 1/1024 turn, stage 2 reads the table, stage 3 is the
  // output register with the quadrant's signs.
  logic [1:0]  pipe_bank [2];
  logic [1:0]  pipe_partition [2];
  logic [8:0]  pipe_index [2];
  logic [9:0]  phase_turn;        // p, in 1/1024 turn
  logic [1:0]  quadrant_1;
  logic [8:0]  sine_address;
  logic [8:0]  cosine_address;
  logic [1:0]  quadrant_2;
  logic [14:0] sine_value;
  logic [14:0] cosine_value;
  logic [14:0] sine_read;
  logic [14:0] cosine_read;

  assign phase_turn = phase[31:22] + {9'd0, phase[21]};

  dde_sine_rom u_sine_rom (
    .address (sine_address),
    .value   (sine_read)
  );

  dde_sine_rom u_cosine_rom (
    .address (cosine_address),
    .value   (cosine_read)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid  <= '0;
      chirp_valid <= '0;
    end else begin
      pipe_valid[0] <= (state == STREAM);
      pipe_valid[1] <= pipe_valid[0];
      for (int p = 0; p < 4; p++)
        chirp_valid[p] <= pipe_valid[1] & (pipe_partition[1] == 2'(p));
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        pipe_bank[s]      <= '0;
        pipe_partition[s] <= '0;
        pipe_index[s]     <= '0;
      end
      quadrant_1     <= '0;
      sine_address   <= '0;
      cosine_address <= '0;
      quadrant_2     <= '0;
      sine_value     <= '0;
      cosine_value   <= '0;
      chirp_bank     <= '0;
      chirp_index    <= '0;
      chirp_data     <= '0;
    end else begin
      pipe_bank[0]      <= bank;
      pipe_partition[0] <= stream_partition;
      pipe_index[0]     <= stream_index;
      pipe_bank[1]      <= pipe_bank[0];
      pipe_partition[1] <= pipe_partition[0];
      pipe_index[1]     <= pipe_index[0];

      quadrant_1     <= phase_turn[9:8];
      sine_address   <= {1'b0, phase_turn[7:0]};
      cosine_address <= 9'd256 - {1'b0, phase_turn[7:0]};

      quadrant_2   <= quadrant_1;
      sine_value   <= sine_read;
      cosine_value <= cosine_read;

      chirp_bank  <= pipe_bank[1];
      chirp_index <= pipe_index[1];
      case (quadrant_2)
        2'd0: chirp_data <= {1'b0, sine_value, 1'b0, cosine_value};
        2'd1: chirp_data <= {1'b0, cosine_value, -{1'b0, sine_value}};
        2'd2: chirp_data <= {-{1'b0, sine_value}, -{1'b0, cosine_value}};
        default: chirp_data <= {-{1'b0, cosine_value}, 1'b0, sine_value};
      endcase
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed == 16'hA5C3) begin
      if (|chirp_valid)
        full_bank_written: assert (checks_settled -> !(|(chirp_valid & bank_full[chirp_bank])));
      if (stream_last & (stream_partition != 2'd3))
        start_values_ready: assert (checks_settled -> prepare_ready);
    end
  end

endmodule
