// ==============================================================================
// apd_decoder.sv
// Bit slicer, window lookups and record assembly
// ==============================================================================

module apd_decoder
  import apd_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  input  logic               frame_ready,
  input  logic               frame_take,
  input  logic [17:0]        frame_threshold,
  input  logic               frame_dropped,
  input  logic               frame_truncated,

  input  logic               tap_valid,
  input  logic               tap_axis,
  input  logic [7:0]         tap_index,
  input  logic [17:0]        tap_profile,

  input  logic               refine_ready_x,
  input  logic               refine_ready_y,
  input  logic [3:0]         refine_k_x,
  input  logic [3:0]         refine_k_y,
  input  logic [15:0]        sweep_phase_x,
  input  logic [15:0]        sweep_phase_y,
  input  logic               refined_valid_x,
  input  logic               refined_valid_y,
  input  logic [15:0]        pitch_x,
  input  logic [15:0]        pitch_y,
  input  logic signed [20:0] centre_phase_x,
  input  logic signed [20:0] centre_phase_y,

  output logic               table_request,
  input  logic               table_grant,
  output logic               table_read,
  output logic [8:0]         table_address,
  input  logic [15:0]        table_data,
  input  logic               table_loaded,

  output logic               record_valid,
  output logic [95:0]        record_data,
  input  logic               record_accept,

  output logic               frame_release,
  output logic               decoder_idle
);

  typedef enum logic [3:0] {
    DECODE_IDLE,
    DECODE_TAKEN,
    DECODE_SWEEP,
    DECODE_SLICE,
    DECODE_GRANT,
    DECODE_LOOKUP,
    DECODE_REFINED,
    DECODE_FINISH_X,
    DECODE_FINISH_Y,
    DECODE_RECORD
  } decode_state_t;

  decode_state_t      state;
  decode_state_t      state_next;

  logic               unit_enable;
  logic               unit_clock;
  logic               frame_enable;
  logic               frame_clock;
  logic               setup_x_enable;
  logic               setup_x_clock;
  logic               setup_y_enable;
  logic               setup_y_clock;
  logic               slicer_enable;
  logic               slicer_clock;
  logic               lookup_enable;
  logic               lookup_clock;
  logic               record_enable;
  logic               record_clock;

  logic [17:0]        threshold;
  logic               dropped;
  logic               truncated;

  logic               setup_x_done;
  logic               setup_y_done;
  logic [15:0]        setup_phase;
  logic [19:0]        setup_increment;
  logic [26:0]        centre_turn;
  logic [5:0]         centre_line;
  logic [2:0]         line_offset_x;
  logic [2:0]         line_offset_y;
  logic [20:0]        sweep_centre_x;
  logic [20:0]        sweep_centre_y;

  logic [15:0]        tap_phase;
  logic [19:0]        tap_increment;
  logic [25:0]        line_origin;
  logic [25:0]        line_base;
  logic               tap_first;
  logic               request_trigger;
  logic [25:0]        line_turn;
  logic               sample_valid;
  logic               sample_axis;
  logic               sample_last;
  logic               sample_same;
  logic [4:0]         sample_line;
  logic [18:0]        sample_excess;
  logic [5:0]         sample_window;
  logic               sample_in_window;
  logic [23:0]        area;
  logic [23:0]        area_next;
  logic               area_positive;
  logic [10:0]        pattern_x;
  logic [10:0]        pattern_y;
  logic               slice_end;

  logic [3:0]         step;
  logic               lookup_skip;
  logic               lookup_end;
  logic               table_missing;
  logic [8:0]         line_x;
  logic [8:0]         line_y;
  logic               invalid_x;
  logic               invalid_y;
  logic               mismatch_x;
  logic               mismatch_y;
  logic               adjusted_x;
  logic               adjusted_y;
  logic [8:0]         entry_line;
  logic [8:0]         entry_target;
  logic               entry_differs;

  logic               finish_axis;
  logic [8:0]         finish_line;
  logic [20:0]        finish_centre;
  logic [20:0]        finish_sweep_centre;
  logic signed [21:0] centre_step;
  logic               line_up;
  logic               line_down;
  logic [8:0]         line_correction;
  logic [8:0]         line_final;

  logic [4:0]         sequence_number;
  logic [13:0]        status;

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------

  // Open while a frame waits, so that frame_take and its settings are caught in
  // their own cycle, and for one cycle after the record leaves to end the
  // frame_release pulse.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      unit_enable <= 1'b0;
    end else begin
      unit_enable <= frame_ready | (state != DECODE_IDLE) | (state_next != DECODE_IDLE);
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

  always_comb begin
    state_next = state;
    case (state)
      DECODE_IDLE: begin
        if (frame_take) begin
          state_next = DECODE_TAKEN;
        end
      end
      DECODE_TAKEN: begin
        state_next = DECODE_SWEEP;
      end
      DECODE_SWEEP: begin
        if (refine_ready_x) begin
          state_next = DECODE_SLICE;
        end
      end
      DECODE_SLICE: begin
        if (slice_end) begin
          state_next = DECODE_GRANT;
        end
      end
      DECODE_GRANT: begin
        if (table_grant) begin
          state_next = DECODE_LOOKUP;
        end
      end
      DECODE_LOOKUP: begin
        if (lookup_skip | lookup_end) begin
          state_next = DECODE_REFINED;
        end
      end
      DECODE_REFINED: begin
        if (refined_valid_x & refined_valid_y) begin
          state_next = DECODE_FINISH_X;
        end
      end
      DECODE_FINISH_X: begin
        state_next = DECODE_FINISH_Y;
      end
      DECODE_FINISH_Y: begin
        state_next = DECODE_RECORD;
      end
      DECODE_RECORD: begin
        if (record_accept) begin
          state_next = DECODE_IDLE;
        end
      end
    endcase
  end

  // The table is requested sixteen samples before the end of the Y pass, so
  // that any host access in flight has ended before the first lookup.
  assign request_trigger = tap_valid & tap_axis & (tap_index[7:4] == 4'hf);

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      state         <= DECODE_IDLE;
      decoder_idle  <= 1'b1;
      table_request <= 1'b0;
      record_valid  <= 1'b0;
      frame_release <= 1'b0;
      setup_x_done  <= 1'b0;
      setup_y_done  <= 1'b0;
    end else begin
      state         <= state_next;
      decoder_idle  <= state_next == DECODE_IDLE;
      table_request <= (state_next == DECODE_GRANT) | (state_next == DECODE_LOOKUP)
                       | ((state_next == DECODE_SLICE) & (table_request | request_trigger));
      record_valid  <= state_next == DECODE_RECORD;
      frame_release <= (state == DECODE_RECORD) & record_accept;
      if (state == DECODE_TAKEN) begin
        setup_x_done <= 1'b0;
        setup_y_done <= 1'b0;
      end else begin
        setup_x_done <= setup_x_done | setup_x_enable;
        setup_y_done <= setup_y_done | setup_y_enable;
      end
    end
  end

  // Group enables, one cycle ahead of the loads they cover. The frame group
  // leaves reset open because the decoder leaves reset idle.
  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_enable   <= 1'b1;
      setup_x_enable <= 1'b0;
      setup_y_enable <= 1'b0;
      slicer_enable  <= 1'b0;
      lookup_enable  <= 1'b0;
      record_enable  <= 1'b0;
    end else begin
      frame_enable   <= state_next == DECODE_IDLE;
      setup_x_enable <= (state == DECODE_SWEEP) & (state_next == DECODE_SLICE);
      setup_y_enable <= (state == DECODE_SLICE) & refine_ready_y & setup_x_done & ~setup_y_done
                        & ~setup_y_enable;
      slicer_enable  <= state_next == DECODE_SLICE;
      lookup_enable  <= (state_next == DECODE_LOOKUP) | (state_next == DECODE_FINISH_X)
                        | (state_next == DECODE_FINISH_Y);
      record_enable  <= state_next == DECODE_RECORD;
    end
  end

  apd_clock_gate u_frame_gate (
    .clk         (unit_clock),
    .enable      (frame_enable),
    .test_enable (scan_en),
    .gated_clock (frame_clock)
  );

  apd_clock_gate u_setup_x_gate (
    .clk         (unit_clock),
    .enable      (setup_x_enable),
    .test_enable (scan_en),
    .gated_clock (setup_x_clock)
  );

  apd_clock_gate u_setup_y_gate (
    .clk         (unit_clock),
    .enable      (setup_y_enable),
    .test_enable (scan_en),
    .gated_clock (setup_y_clock)
  );

  apd_clock_gate u_slicer_gate (
    .clk         (unit_clock),
    .enable      (slicer_enable),
    .test_enable (scan_en),
    .gated_clock (slicer_clock)
  );

  apd_clock_gate u_lookup_gate (
    .clk         (unit_clock),
    .enable      (lookup_enable),
    .test_enable (scan_en),
    .gated_clock (lookup_clock)
  );

  apd_clock_gate u_record_gate (
    .clk         (unit_clock),
    .enable      (record_enable),
    .test_enable (scan_en),
    .gated_clock (record_clock)
  );

  // ---------------------------------------------------------------------------
  // Frame settings
  // ---------------------------------------------------------------------------

  always_ff @(posedge frame_clock or negedge reset_n) begin
    if (!reset_n) begin
      threshold <= '0;
      dropped   <= 1'b0;
      truncated <= 1'b0;
    end else if (frame_take) begin
      threshold <= frame_threshold;
      dropped   <= frame_dropped;
      truncated <= frame_truncated;
    end
  end

  // ---------------------------------------------------------------------------
  // Axis setup
  // ---------------------------------------------------------------------------

  // X setup, then Y during X slicing
  assign setup_phase     = setup_x_done ? sweep_phase_y : sweep_phase_x;
  assign setup_increment = phase_increment(setup_x_done ? refine_k_y : refine_k_x);

  // C lies in 5 to 11 for every table increment, so only C - 5 is kept
  assign centre_turn = {setup_increment[18:0], 8'd0} - {7'd0, setup_increment}
                       - {{6{setup_phase[15]}}, setup_phase, 5'd0};
  assign centre_line = centre_turn[26:21] + {5'd0, centre_turn[20]};

  always_ff @(posedge setup_x_clock or negedge reset_n) begin
    if (!reset_n) begin
      line_offset_x  <= '0;
      sweep_centre_x <= '0;
    end else begin
      line_offset_x  <= 3'(centre_line - 6'd5);
      sweep_centre_x <= centre_turn[20:0];
    end
  end

  always_ff @(posedge setup_y_clock or negedge reset_n) begin
    if (!reset_n) begin
      line_offset_y  <= '0;
      sweep_centre_y <= '0;
    end else begin
      line_offset_y  <= 3'(centre_line - 6'd5);
      sweep_centre_y <= centre_turn[20:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Slicer, sample stage
  // ---------------------------------------------------------------------------

  // line_turn holds u[n] + 2^20 of the next sample, whose top bits are L[n]
  assign tap_phase     = tap_axis ? sweep_phase_y : sweep_phase_x;
  assign tap_increment = phase_increment(tap_axis ? refine_k_y : refine_k_x);
  assign tap_first     = tap_index == 8'd0;
  assign line_origin   = {4'd0, 17'd32768 - {tap_phase[15], tap_phase}, 5'd0};
  assign line_base     = tap_first ? line_origin : line_turn;

  always_ff @(posedge slicer_clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_valid  <= 1'b0;
      sample_axis   <= 1'b0;
      sample_last   <= 1'b0;
      sample_same   <= 1'b0;
      sample_line   <= '0;
      sample_excess <= '0;
      line_turn     <= '0;
    end else begin
      sample_valid  <= tap_valid & ~slice_end;
      sample_axis   <= tap_axis;
      sample_last   <= tap_index == 8'd255;
      sample_same   <= ~tap_first & (line_base[25:21] == sample_line);
      sample_excess <= {1'b0, tap_profile} - {1'b0, threshold};
      if (tap_valid) begin
        sample_line <= line_base[25:21];
        line_turn   <= line_base + {5'd0, tap_increment, 1'b0};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slicer, area stage
  // ---------------------------------------------------------------------------

  // The samples of a line are consecutive, so one running sum serves every
  // window, and the bit of the current window follows its sign.
  assign sample_window    = {1'b0, sample_line} - {3'd0, sample_axis ? line_offset_y : line_offset_x};
  assign sample_in_window = ~sample_window[5] & (sample_window[4:0] <= 5'd10);
  assign area_next        = (sample_same ? area : 24'd0) + {{5{sample_excess[18]}}, sample_excess};
  assign area_positive    = ~area_next[23] & (area_next != 24'd0);
  assign slice_end        = sample_valid & sample_axis & sample_last;

  // Window w is kept at pattern bit 10 - w, so the table windows are slices
  always_ff @(posedge slicer_clock or negedge reset_n) begin
    if (!reset_n) begin
      area      <= '0;
      pattern_x <= '0;
      pattern_y <= '0;
    end else begin
      if (sample_valid) begin
        area <= area_next;
      end
      if (setup_x_enable) begin
        pattern_x <= '0;
      end else if (sample_valid & sample_in_window & ~sample_axis) begin
        pattern_x[4'd10 - sample_window[3:0]] <= area_positive;
      end
      if (setup_y_enable) begin
        pattern_y <= '0;
      end else if (sample_valid & sample_in_window & sample_axis) begin
        pattern_y[4'd10 - sample_window[3:0]] <= area_positive;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Table lookups
  // ---------------------------------------------------------------------------

  // Reads are issued at the ends of steps 0 to 5 (W0, WM, WP of X, then Y) and
  // their entries are read in steps 3 to 8.
  assign lookup_skip = (state == DECODE_LOOKUP) & (step == 4'd0) & ~table_loaded;
  assign lookup_end  = (state == DECODE_LOOKUP) & (step == 4'd8);

  assign entry_line    = (step >= 4'd6) ? line_y : line_x;
  assign entry_target  = ((step == 4'd4) | (step == 4'd7)) ? entry_line - 9'd1 : entry_line + 9'd1;
  assign entry_differs = ~table_data[15] | (table_data[8:0] != entry_target);

  always_ff @(posedge lookup_clock or negedge reset_n) begin
    if (!reset_n) begin
      step          <= '0;
      table_read    <= 1'b0;
      table_address <= '0;
      table_missing <= 1'b0;
      line_x        <= '0;
      line_y        <= '0;
      invalid_x     <= 1'b0;
      invalid_y     <= 1'b0;
      mismatch_x    <= 1'b0;
      mismatch_y    <= 1'b0;
      adjusted_x    <= 1'b0;
      adjusted_y    <= 1'b0;
    end else if (state == DECODE_LOOKUP) begin
      step       <= (lookup_skip | lookup_end) ? 4'd0 : step + 4'd1;
      table_read <= (step <= 4'd5) & ~lookup_skip;

      // Window addresses
      case (step)
        4'd0:    table_address <= pattern_x[9:1];
        4'd1:    table_address <= pattern_x[10:2];
        4'd2:    table_address <= pattern_x[8:0];
        4'd3:    table_address <= pattern_y[9:1];
        4'd4:    table_address <= pattern_y[10:2];
        default: table_address <= pattern_y[8:0];
      endcase

      if (step == 4'd0) begin
        table_missing <= ~table_loaded;
      end

      if (lookup_skip) begin
        line_x     <= '0;
        line_y     <= '0;
        invalid_x  <= 1'b1;
        invalid_y  <= 1'b1;
        mismatch_x <= 1'b1;
        mismatch_y <= 1'b1;
      end

      // Entry checks
      case (step)
        4'd3: begin
          line_x    <= table_data[8:0];
          invalid_x <= ~table_data[15];
        end
        4'd4: begin
          mismatch_x <= entry_differs;
        end
        4'd5: begin
          mismatch_x <= mismatch_x | entry_differs;
        end
        4'd6: begin
          line_y    <= table_data[8:0];
          invalid_y <= ~table_data[15];
        end
        4'd7: begin
          mismatch_y <= entry_differs;
        end
        4'd8: begin
          mismatch_y <= mismatch_y | entry_differs;
        end
        default: begin
        end
      endcase
    end else if ((state == DECODE_FINISH_X) | (state == DECODE_FINISH_Y)) begin
      if (finish_axis) begin
        line_y     <= line_final;
        adjusted_y <= line_up | line_down;
      end else begin
        line_x     <= line_final;
        adjusted_x <= line_up | line_down;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line correction and position
  // ---------------------------------------------------------------------------

  // The high part of POS also takes the sign of CR >> 5
  assign finish_axis         = state == DECODE_FINISH_Y;
  assign finish_line         = finish_axis ? line_y : line_x;
  assign finish_centre       = finish_axis ? centre_phase_y : centre_phase_x;
  assign finish_sweep_centre = finish_axis ? sweep_centre_y : sweep_centre_x;

  assign centre_step     = {finish_centre[20], finish_centre} - {finish_sweep_centre[20], finish_sweep_centre};
  assign line_up         = ~table_missing & (centre_step < -22'sd1048576);
  assign line_down       = ~table_missing & (centre_step > 22'sd1048576);
  assign line_correction = line_up ? 9'd1 : line_down ? 9'h1ff : 9'd0;
  assign line_final      = finish_line + line_correction - {8'd0, finish_centre[20]};

  // ---------------------------------------------------------------------------
  // Record
  // ---------------------------------------------------------------------------

  // Sequence number
  always_ff @(posedge record_clock or negedge reset_n) begin
    if (!reset_n) begin
      sequence_number <= '0;
    end else if ((state == DECODE_RECORD) & record_accept) begin
      sequence_number <= sequence_number + 5'd1;
    end
  end

  assign status = {sequence_number, truncated, dropped,
                   adjusted_y, mismatch_y, invalid_y,
                   adjusted_x, mismatch_x, invalid_x,
                   table_missing};

  // The pitches and centre phases hold in the phase unit until the next
  // frame_take, which waits for this record to be accepted.
  assign record_data = {line_x, centre_phase_x[20:5],
                        line_y, centre_phase_y[20:5],
                        pitch_x, pitch_y, status};

endmodule
