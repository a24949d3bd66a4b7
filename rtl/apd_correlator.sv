// ==============================================================================
// apd_correlator.sv
// Profile sequencer, mean removal and correlator bins
// ==============================================================================

module apd_correlator
  import apd_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // Frame hand-over
  input  logic                 frame_ready,
  input  logic                 frame_bank,
  input  logic [17:0]          frame_mean,
  input  logic                 decoder_idle,
  output logic                 frame_take,

  // Profile reads
  output logic                 col_read,
  output logic                 col_odd,
  output logic [6:0]           col_address,
  output logic                 row_read,
  output logic [7:0]           row_address,
  input  logic [17:0]          col_even_data,
  input  logic [17:0]          col_odd_data,
  input  logic [17:0]          row_data,

  // Results
  output logic                 result_valid,
  output logic                 result_axis,
  output logic                 result_refine,
  output logic [2:0]           result_pass,
  output logic [BINS*40-1:0]   result_i,
  output logic [BINS*40-1:0]   result_q,

  // Refinement interlock
  input  logic                 refine_ready_x,
  input  logic                 refine_ready_y,
  input  logic [3:0]           refine_k_x,
  input  logic [3:0]           refine_k_y,

  // Slicer tap
  output logic                 tap_valid,
  output logic                 tap_axis,
  output logic [7:0]           tap_index,
  output logic [17:0]          tap_profile,

  output logic                 correlator_done
);

  localparam logic [2:0] REFINE_PASS = 3'(SWEEP_PASSES);

  typedef struct packed {
    logic [2:0] pass;
    logic       axis;
    logic [7:0] index;
  } slot_t;

  logic               unit_enable;
  logic               unit_clock;
  logic               frame_clock;
  logic               sequencer_clock;
  logic               data_clock;
  logic               sample_clock;
  logic               tap_clock;
  logic               result_clock;

  logic               unused_frame_bank;
  logic [17:0]        mean;
  logic               running;
  logic               reading;
  slot_t              read_slot;
  logic               read_final;
  slot_t              next_slot;
  logic               next_ready;
  logic               next_read;

  logic               access_valid;
  slot_t              access_slot;
  logic               data_valid;
  slot_t              data_slot;
  logic               tap_load;
  logic [4:0]         segment_end;

  logic [17:0]        profile;
  logic signed [18:0] sample;
  logic [19:0]        refine_increment;

  // ============================================================================
  // Unit gate and frame take
  // ============================================================================

  // Both flops stay on the root clock: they must see a waiting frame while the
  // unit gate is closed.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      unit_enable <= 1'b0;
      frame_take  <= 1'b0;
    end else begin
      unit_enable <= unit_enable ? !correlator_done : frame_ready && decoder_idle;
      frame_take  <= !unit_enable && frame_ready && decoder_idle;
    end
  end

  apd_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clock (unit_clock)
  );

  // Reads are routed to the held bank outside this unit
  assign unused_frame_bank = frame_bank;

  apd_clock_gate u_frame_gate (
    .clk         (unit_clock),
    .enable      (frame_take),
    .test_enable (scan_en),
    .gated_clock (frame_clock)
  );

  always_ff @(posedge frame_clock or negedge reset_n) begin
    if (!reset_n) begin
      mean <= '0;
    end else begin
      mean <= frame_mean;
    end
  end

  // ============================================================================
  // Sequencer
  // ============================================================================

  assign reading    = col_read || row_read;
  assign read_final = read_slot == {REFINE_PASS, 1'b1, 8'd255};

  always_comb begin
    if (!reading) begin
      next_slot = read_slot;
    end else if (read_final) begin
      next_slot = '0;
    end else begin
      next_slot = read_slot + 12'd1;
    end
  end

  // A refinement segment waits for its axis's sweep phase
  assign next_ready = next_slot.pass != REFINE_PASS || (next_slot.axis ? refine_ready_y : refine_ready_x);
  assign next_read  = running && !(reading && read_final) && next_ready;

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
    end else begin
      running <= frame_take || (running && !(reading && read_final));
    end
  end

  apd_clock_gate u_sequencer_gate (
    .clk         (unit_clock),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clock (sequencer_clock)
  );

  always_ff @(posedge sequencer_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_slot   <= '0;
      col_read    <= 1'b0;
      row_read    <= 1'b0;
      access_slot <= '0;
    end else begin
      read_slot   <= next_slot;
      col_read    <= next_read && !next_slot.axis;
      row_read    <= next_read && next_slot.axis;
      access_slot <= read_slot;
    end
  end

  // X sample n sits in the even SRAM at n / 2 when n is even, else in the odd
  assign col_odd     = read_slot.index[0];
  assign col_address = read_slot.index[7:1];
  assign row_address = read_slot.index;

  // ============================================================================
  // Slot pipeline
  // ============================================================================

  // A slot moves on with its read, whose data is valid in the data stage

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
      data_valid   <= 1'b0;
      tap_load     <= 1'b0;
      segment_end  <= '0;
      tap_valid    <= 1'b0;
    end else begin
      access_valid <= reading;
      data_valid   <= access_valid;
      tap_load     <= access_valid && access_slot.pass == REFINE_PASS;
      segment_end  <= {segment_end[3:0], access_valid && access_slot.index == 8'd255};
      tap_valid    <= tap_load;
    end
  end

  apd_clock_gate u_data_gate (
    .clk         (unit_clock),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock or negedge reset_n) begin
    if (!reset_n) begin
      data_slot <= '0;
    end else begin
      data_slot <= access_slot;
    end
  end

  // ============================================================================
  // Mean removal and slicer tap
  // ============================================================================

  always_comb begin
    if (data_slot.axis) begin
      profile = row_data;
    end else if (data_slot.index[0]) begin
      profile = col_odd_data;
    end else begin
      profile = col_even_data;
    end
  end

  apd_clock_gate u_sample_gate (
    .clk         (unit_clock),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clock (sample_clock)
  );

  always_ff @(posedge sample_clock or negedge reset_n) begin
    if (!reset_n) begin
      sample <= '0;
    end else begin
      sample <= $signed({1'b0, profile}) - $signed({1'b0, mean});
    end
  end

  apd_clock_gate u_tap_gate (
    .clk         (unit_clock),
    .enable      (tap_load),
    .test_enable (scan_en),
    .gated_clock (tap_clock)
  );

  always_ff @(posedge tap_clock or negedge reset_n) begin
    if (!reset_n) begin
      tap_axis    <= 1'b0;
      tap_index   <= '0;
      tap_profile <= '0;
    end else begin
      tap_axis    <= data_slot.axis;
      tap_index   <= data_slot.index;
      tap_profile <= profile;
    end
  end

  // ============================================================================
  // Bins
  // ============================================================================

  assign refine_increment = phase_increment(data_slot.axis ? refine_k_y : refine_k_x);

  for (genvar b = 0; b < BINS; b++) begin : g_bin
    logic [19:0] increment;

    assign increment = data_slot.pass == REFINE_PASS ? refine_increment : phase_increment(4'(int'(data_slot.pass) * BINS + b));

    apd_bin #(
      .INDEX (b)
    ) u_bin (
      .clk         (unit_clock),
      .reset_n     (reset_n),
      .scan_en     (scan_en),
      .slot_valid  (access_valid),
      .slot_pass   (access_slot.pass),
      .slot_index  (access_slot.index),
      .increment   (increment),
      .second_half (data_slot.index[7]),
      .sample      (sample),
      .result_i    (result_i[b*40 +: 40]),
      .result_q    (result_q[b*40 +: 40])
    );
  end

  // ============================================================================
  // Result labels and completion
  // ============================================================================

  // Labels step through the segments of a frame in order and wrap to pass 0 X
  // after the last refinement segment, so that they need no frame start.
  apd_clock_gate u_result_gate (
    .clk         (unit_clock),
    .enable      (segment_end[4]),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock or negedge reset_n) begin
    if (!reset_n) begin
      result_axis   <= 1'b1;
      result_refine <= 1'b1;
      result_pass   <= REFINE_PASS;
    end else begin
      result_axis <= !result_axis;
      if (result_axis) begin
        result_refine <= !result_refine && result_pass == REFINE_PASS - 3'd1;
        result_pass   <= result_refine ? 3'd0 : result_pass + 3'd1;
      end
    end
  end

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      result_valid    <= 1'b0;
      correlator_done <= 1'b0;
    end else begin
      result_valid    <= segment_end[4];
      correlator_done <= result_valid && result_refine && result_axis;
    end
  end

endmodule
