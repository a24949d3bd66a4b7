// ==============================================================================
// apd_phase.sv
// Bin pick, sweep phase and pitch refinement
// ==============================================================================

module apd_phase
  import apd_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic                 frame_take,

  input  logic                 result_valid,
  input  logic                 result_axis,
  input  logic                 result_refine,
  input  logic [2:0]           result_pass,
  input  logic [BINS*40-1:0]   result_i,
  input  logic [BINS*40-1:0]   result_q,

  output logic                 refine_ready_x,
  output logic                 refine_ready_y,
  output logic [3:0]           refine_k_x,
  output logic [3:0]           refine_k_y,

  output logic [15:0]          sweep_phase_x,
  output logic [15:0]          sweep_phase_y,
  output logic                 refined_valid_x,
  output logic                 refined_valid_y,
  output logic [15:0]          pitch_x,
  output logic [15:0]          pitch_y,
  output logic signed [20:0]   centre_phase_x,
  output logic signed [20:0]   centre_phase_y
);

  typedef enum logic [2:0] {
    PHASE_DONE,
    PHASE_WAIT,
    PHASE_PICK,
    PHASE_SWEEP,
    PHASE_HALF0,
    PHASE_HALF1,
    PHASE_FREQUENCY,
    PHASE_DIVIDE
  } phase_state_t;

  phase_state_t         state;
  phase_state_t         state_next;

  logic                 unit_enable;
  logic                 unit_clock;
  logic                 pick_enable;
  logic                 pick_clock;
  logic                 best_x_enable;
  logic                 best_x_clock;
  logic                 best_y_enable;
  logic                 best_y_clock;
  logic                 sweep_x_enable;
  logic                 sweep_x_clock;
  logic                 sweep_y_enable;
  logic                 sweep_y_clock;
  logic                 first_enable;
  logic                 first_clock;
  logic                 divide_enable;
  logic                 divide_clock;
  logic                 refined_x_enable;
  logic                 refined_x_clock;
  logic                 refined_y_enable;
  logic                 refined_y_clock;

  logic [2:0]           bin;
  logic [BINS-1:0]      bus_select;
  logic [2:0]           pick_step;
  logic                 pick_last;
  logic                 last_pass;
  logic [4:0]           candidate;
  logic                 candidate_valid;
  logic signed [39:0]   bus_i;
  logic signed [39:0]   bus_q;
  logic [40:0]          magnitude;
  logic [40:0]          best_magnitude_x;
  logic [40:0]          best_magnitude_y;
  logic [40:0]          best_magnitude;
  logic [3:0]           best_k_x;
  logic [3:0]           best_k_y;
  logic [39:0]          best_i_x;
  logic [39:0]          best_q_x;
  logic [39:0]          best_i_y;
  logic [39:0]          best_q_y;
  logic                 take;

  logic                 cordic_start;
  logic                 cordic_capture;
  logic [39:0]          cordic_i;
  logic [39:0]          cordic_q;
  logic                 cordic_finishing;
  logic                 cordic_done;
  logic [15:0]          cordic_phase;
  logic signed [41:0]   cordic_x;
  logic signed [41:0]   cordic_y;

  logic                 refining;
  logic [16:0]          increment;
  logic [15:0]          phase_first;
  logic [15:0]          phase_step;
  logic [16:0]          frequency;
  logic [16:0]          remainder;
  logic [17:0]          remainder_trial;
  logic                 quotient_bit;
  logic [3:0]           divide_step;
  logic                 divide_last;
  logic [20:0]          centre_phase;

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------

  // Open from frame_take to refined Y
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      unit_enable <= 1'b0;
    end else begin
      unit_enable <= frame_take | (unit_enable & (state_next != PHASE_DONE));
    end
  end

  apd_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clock (unit_clock)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  assign last_pass   = result_pass == 3'(SWEEP_PASSES - 1);
  assign pick_last   = (pick_step == 3'd5) & (bin == 3'(BINS - 1));
  assign divide_last = divide_step == 4'd15;

  always_comb begin
    state_next = state;
    case (state)
      PHASE_DONE: begin
        state_next = PHASE_WAIT;
      end
      PHASE_WAIT: begin
        if (result_valid & result_refine) begin
          state_next = PHASE_HALF0;
        end else if (result_valid) begin
          state_next = PHASE_PICK;
        end
      end
      PHASE_PICK: begin
        if (pick_last & last_pass) begin
          state_next = PHASE_SWEEP;
        end else if (pick_last) begin
          state_next = PHASE_WAIT;
        end
      end
      PHASE_SWEEP: begin
        if (cordic_done) begin
          state_next = PHASE_WAIT;
        end
      end
      PHASE_HALF0: begin
        if (cordic_done) begin
          state_next = PHASE_HALF1;
        end
      end
      PHASE_HALF1: begin
        if (cordic_done) begin
          state_next = PHASE_FREQUENCY;
        end
      end
      PHASE_FREQUENCY: begin
        state_next = PHASE_DIVIDE;
      end
      PHASE_DIVIDE: begin
        if (divide_last & result_axis) begin
          state_next = PHASE_DONE;
        end else if (divide_last) begin
          state_next = PHASE_WAIT;
        end
      end
    endcase
  end

  // bus_select is a one-hot copy of bin, so that no decode sits in front of
  // the result bus multiplexer.
  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      state      <= PHASE_DONE;
      bin        <= '0;
      bus_select <= BINS'(1);
    end else begin
      state <= state_next;
      if ((state == PHASE_PICK) & (pick_step == 3'd5)) begin
        bin        <= pick_last ? 3'd0 : bin + 3'd1;
        bus_select <= pick_last ? BINS'(1) : {bus_select[BINS-2:0], 1'b0};
      end else if ((state == PHASE_HALF0) & cordic_done) begin
        bin        <= 3'd1;
        bus_select <= BINS'(2);
      end else if ((state == PHASE_HALF1) & cordic_done) begin
        bin        <= 3'd0;
        bus_select <= BINS'(1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register groups
  // ---------------------------------------------------------------------------

  // Every group enable is set one cycle ahead of exactly the cycles in which
  // its registers load, so the registers carry no load enable of their own.
  assign refining = (state_next == PHASE_FREQUENCY) | (state_next == PHASE_DIVIDE);

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      pick_enable      <= 1'b0;
      best_x_enable    <= 1'b0;
      best_y_enable    <= 1'b0;
      sweep_x_enable   <= 1'b0;
      sweep_y_enable   <= 1'b0;
      first_enable     <= 1'b0;
      divide_enable    <= 1'b0;
      refined_x_enable <= 1'b0;
      refined_y_enable <= 1'b0;
    end else begin
      pick_enable      <= state_next == PHASE_PICK;
      best_x_enable    <= take & ~result_axis;
      best_y_enable    <= take & result_axis;
      sweep_x_enable   <= cordic_finishing & (state == PHASE_SWEEP) & ~result_axis;
      sweep_y_enable   <= cordic_finishing & (state == PHASE_SWEEP) & result_axis;
      first_enable     <= cordic_finishing & (state == PHASE_HALF0);
      divide_enable    <= refining;
      refined_x_enable <= refining & ~result_axis;
      refined_y_enable <= refining & result_axis;
    end
  end

  apd_clock_gate u_pick_gate (
    .clk         (unit_clock),
    .enable      (pick_enable),
    .test_enable (scan_en),
    .gated_clock (pick_clock)
  );

  apd_clock_gate u_best_x_gate (
    .clk         (unit_clock),
    .enable      (best_x_enable),
    .test_enable (scan_en),
    .gated_clock (best_x_clock)
  );

  apd_clock_gate u_best_y_gate (
    .clk         (unit_clock),
    .enable      (best_y_enable),
    .test_enable (scan_en),
    .gated_clock (best_y_clock)
  );

  apd_clock_gate u_sweep_x_gate (
    .clk         (unit_clock),
    .enable      (sweep_x_enable),
    .test_enable (scan_en),
    .gated_clock (sweep_x_clock)
  );

  apd_clock_gate u_sweep_y_gate (
    .clk         (unit_clock),
    .enable      (sweep_y_enable),
    .test_enable (scan_en),
    .gated_clock (sweep_y_clock)
  );

  apd_clock_gate u_first_gate (
    .clk         (unit_clock),
    .enable      (first_enable),
    .test_enable (scan_en),
    .gated_clock (first_clock)
  );

  apd_clock_gate u_divide_gate (
    .clk         (unit_clock),
    .enable      (divide_enable),
    .test_enable (scan_en),
    .gated_clock (divide_clock)
  );

  apd_clock_gate u_refined_x_gate (
    .clk         (unit_clock),
    .enable      (refined_x_enable),
    .test_enable (scan_en),
    .gated_clock (refined_x_clock)
  );

  apd_clock_gate u_refined_y_gate (
    .clk         (unit_clock),
    .enable      (refined_y_enable),
    .test_enable (scan_en),
    .gated_clock (refined_y_clock)
  );

  // ---------------------------------------------------------------------------
  // Result bus
  // ---------------------------------------------------------------------------

  always_comb begin
    bus_i = '0;
    bus_q = '0;
    for (int b = 0; b < BINS; b++) begin
      bus_i = bus_i | (result_i[b*40 +: 40] & {40{bus_select[b]}});
      bus_q = bus_q | (result_q[b*40 +: 40] & {40{bus_select[b]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Bin pick
  // ---------------------------------------------------------------------------

  // Each bin holds the bus for six steps: capture request, load and half
  // turn in the CORDIC, magnitude, compare, and copy of a winner. After the
  // turn the CORDIC holds |I| and +-Q, so |I| + |Q| takes a single adder.

  assign candidate = 5'(result_pass * BINS) + 5'(bin);

  generate
    if (SWEEP_PASSES * BINS > 16) begin : g_partial_pass
      assign candidate_valid = candidate < 5'd16;
    end else begin : g_full_pass
      assign candidate_valid = 1'b1;
    end
  endgenerate

  always_ff @(posedge pick_clock or negedge reset_n) begin
    if (!reset_n) begin
      pick_step <= '0;
      magnitude <= '0;
    end else begin
      magnitude <= cordic_x[40:0] + (cordic_y[40:0] ^ {41{cordic_y[41]}}) + {40'd0, cordic_y[41]};
      pick_step <= (pick_step == 3'd5) ? 3'd0 : pick_step + 3'd1;
    end
  end

  // Strictly greater replaces, so a tie keeps the lower candidate
  assign best_magnitude = result_axis ? best_magnitude_y : best_magnitude_x;
  assign take = (state == PHASE_PICK) & (pick_step == 3'd4) & candidate_valid
                & ((candidate == 5'd0) | (magnitude > best_magnitude));

  always_ff @(posedge best_x_clock or negedge reset_n) begin
    if (!reset_n) begin
      best_magnitude_x <= '0;
      best_k_x         <= '0;
      best_i_x         <= '0;
      best_q_x         <= '0;
    end else begin
      best_magnitude_x <= magnitude;
      best_k_x         <= candidate[3:0];
      best_i_x         <= bus_i;
      best_q_x         <= bus_q;
    end
  end

  always_ff @(posedge best_y_clock or negedge reset_n) begin
    if (!reset_n) begin
      best_magnitude_y <= '0;
      best_k_y         <= '0;
      best_i_y         <= '0;
      best_q_y         <= '0;
    end else begin
      best_magnitude_y <= magnitude;
      best_k_y         <= candidate[3:0];
      best_i_y         <= bus_i;
      best_q_y         <= bus_q;
    end
  end

  // ---------------------------------------------------------------------------
  // CORDIC
  // ---------------------------------------------------------------------------

  assign cordic_start = (state == PHASE_WAIT) & result_valid & result_refine
                        | (state == PHASE_PICK) & pick_last & last_pass
                        | (state == PHASE_HALF0) & cordic_done;

  assign cordic_capture = (state == PHASE_PICK) & (pick_step == 3'd0);

  assign cordic_i = (state == PHASE_SWEEP) ? (result_axis ? best_i_y : best_i_x) : bus_i;
  assign cordic_q = (state == PHASE_SWEEP) ? (result_axis ? best_q_y : best_q_x) : bus_q;

  apd_cordic u_cordic (
    .clk       (unit_clock),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .start     (cordic_start),
    .capture   (cordic_capture),
    .operand_i (cordic_i),
    .operand_q (cordic_q),
    .finishing (cordic_finishing),
    .done      (cordic_done),
    .phase     (cordic_phase),
    .vector_x  (cordic_x),
    .vector_y  (cordic_y)
  );

  // Sweep results
  always_ff @(posedge sweep_x_clock or negedge reset_n) begin
    if (!reset_n) begin
      sweep_phase_x <= '0;
      refine_k_x    <= '0;
    end else begin
      sweep_phase_x <= cordic_phase;
      refine_k_x    <= best_k_x;
    end
  end

  always_ff @(posedge sweep_y_clock or negedge reset_n) begin
    if (!reset_n) begin
      sweep_phase_y <= '0;
      refine_k_y    <= '0;
    end else begin
      sweep_phase_y <= cordic_phase;
      refine_k_y    <= best_k_y;
    end
  end

  // First half phase and increment
  always_ff @(posedge first_clock or negedge reset_n) begin
    if (!reset_n) begin
      phase_first <= '0;
      increment   <= '0;
    end else begin
      phase_first <= cordic_phase;
      increment   <= 17'(phase_increment(result_axis ? refine_k_y : refine_k_x));
    end
  end

  // ---------------------------------------------------------------------------
  // Refinement arithmetic
  // ---------------------------------------------------------------------------

  // P1 stays in the CORDIC until the next result, so D needs no register
  assign phase_step = phase_first - cordic_phase;

  // Centre phase CR
  assign centre_phase = {increment[12:0], 8'd0} - {4'd0, increment} + {phase_step[15], phase_step, 4'd0}
                        - {phase_first, 5'd0};

  // Restoring division of 2^31 by F from the remainder 2^15. F and CR are
  // loaded again, unchanged, in every cycle of the division.
  assign remainder_trial = {remainder, 1'b0} - {1'b0, frequency};
  assign quotient_bit    = ~remainder_trial[17];

  always_ff @(posedge divide_clock or negedge reset_n) begin
    if (!reset_n) begin
      frequency   <= '0;
      remainder   <= '0;
      divide_step <= '0;
    end else begin
      frequency <= increment + 17'(signed'(phase_step) >>> 3);
      if (state == PHASE_FREQUENCY) begin
        remainder   <= 17'd32768;
        divide_step <= 4'd0;
      end else begin
        remainder   <= quotient_bit ? remainder_trial[16:0] : {remainder[15:0], 1'b0};
        divide_step <= divide_step + 4'd1;
      end
    end
  end

  // The shift in the frequency cycle is pushed out by the sixteen that follow
  always_ff @(posedge refined_x_clock or negedge reset_n) begin
    if (!reset_n) begin
      centre_phase_x <= '0;
      pitch_x        <= '0;
    end else begin
      centre_phase_x <= centre_phase;
      pitch_x        <= {pitch_x[14:0], quotient_bit};
    end
  end

  always_ff @(posedge refined_y_clock or negedge reset_n) begin
    if (!reset_n) begin
      centre_phase_y <= '0;
      pitch_y        <= '0;
    end else begin
      centre_phase_y <= centre_phase;
      pitch_y        <= {pitch_y[14:0], quotient_bit};
    end
  end

  // ---------------------------------------------------------------------------
  // Axis flags
  // ---------------------------------------------------------------------------

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      refine_ready_x  <= 1'b0;
      refine_ready_y  <= 1'b0;
      refined_valid_x <= 1'b0;
      refined_valid_y <= 1'b0;
    end else if (state == PHASE_DONE) begin
      refine_ready_x  <= 1'b0;
      refine_ready_y  <= 1'b0;
      refined_valid_x <= 1'b0;
      refined_valid_y <= 1'b0;
    end else begin
      if ((state == PHASE_SWEEP) & cordic_done) begin
        refine_ready_x <= refine_ready_x | ~result_axis;
        refine_ready_y <= refine_ready_y | result_axis;
      end
      if ((state == PHASE_DIVIDE) & divide_last) begin
        refined_valid_x <= refined_valid_x | ~result_axis;
        refined_valid_y <= refined_valid_y | result_axis;
      end
    end
  end

endmodule
