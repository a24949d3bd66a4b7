// ==============================================================================
// apd_bin.sv
// Complex correlator bin with oscillator and accumulators
// ==============================================================================

module apd_bin
  import apd_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               slot_valid,
  input  logic [2:0]         slot_pass,
  input  logic [7:0]         slot_index,
  input  logic [19:0]        increment,
  input  logic               second_half,
  input  logic signed [18:0] sample,
  output logic signed [39:0] result_i,
  output logic signed [39:0] result_q
);

  logic               slot_refine;
  logic [4:0]         candidate;
  logic               slot_active;
  logic               slot_first;
  logic               slot_used;
  logic [3:0]         load;
  logic [3:0]         first;
  logic [4:0]         copy;
  logic [19:0]        start_phase;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic               operand_clock;
  logic               product_clock;
  logic               accumulator_clock;
  logic               result_clock;
  logic signed [18:0] operand;
  logic signed [30:0] product_i;
  logic signed [30:0] product_q;
  logic signed [39:0] accumulator_i;
  logic signed [39:0] accumulator_q;

  // ============================================================================
  // Schedule of this bin
  // ============================================================================

  // Sweep pass p correlates candidate p * BINS + INDEX; in the refinement pass
  // bin 0 takes the first half of the axis and bin 1 the second.
  assign slot_refine = slot_pass == 3'(SWEEP_PASSES);
  assign candidate   = 5'(int'(slot_pass) * BINS + INDEX);

  always_comb begin
    if (slot_refine) begin
      slot_used   = INDEX < 2;
      slot_active = slot_valid && ((INDEX == 0 && !slot_index[7]) || (INDEX == 1 && slot_index[7]));
    end else begin
      slot_used   = candidate < 5'd16;
      slot_active = slot_valid && slot_used;
    end
  end

  assign slot_first = slot_index[6:0] == 7'd0 && (slot_refine || !slot_index[7]);

  // Stage flags, one bit a cycle, each the gate enable of its register group
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      load  <= '0;
      first <= '0;
      copy  <= '0;
    end else begin
      load  <= {load[2:0], slot_active};
      first <= {first[2:0], slot_first};
      copy  <= {copy[3:0], slot_valid && slot_used && slot_index == 8'd255};
    end
  end

  // ============================================================================
  // Oscillator
  // ============================================================================

  // The angle is counted from sample 0 in both halves: the second half starts
  // at 128 * INC.
  assign start_phase = second_half ? {increment[12:0], 7'd0} : 20'd0;

  apd_nco u_nco (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .advance     (load[0]),
    .restart     (first[0]),
    .start_phase (start_phase),
    .increment   (increment),
    .lookup      (load[1]),
    .cosine      (cosine),
    .sine        (sine)
  );

  // ============================================================================
  // Operand
  // ============================================================================

  apd_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (load[1]),
    .test_enable (scan_en),
    .gated_clock (operand_clock)
  );

  always_ff @(posedge operand_clock or negedge reset_n) begin
    if (!reset_n) begin
      operand <= '0;
    end else begin
      operand <= sample;
    end
  end

  // ============================================================================
  // Multipliers
  // ============================================================================

  apd_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (load[2]),
    .test_enable (scan_en),
    .gated_clock (product_clock)
  );

  always_ff @(posedge product_clock or negedge reset_n) begin
    if (!reset_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= operand * cosine;
      product_q <= operand * sine;
    end
  end

  // ============================================================================
  // Accumulators
  // ============================================================================

  apd_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (load[3]),
    .test_enable (scan_en),
    .gated_clock (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock or negedge reset_n) begin
    if (!reset_n) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else if (first[3]) begin
      accumulator_i <= 40'(product_i);
      accumulator_q <= 40'(product_q);
    end else begin
      accumulator_i <= accumulator_i + 40'(product_i);
      accumulator_q <= accumulator_q + 40'(product_q);
    end
  end

  // ============================================================================
  // Results
  // ============================================================================

  apd_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (copy[4]),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock or negedge reset_n) begin
    if (!reset_n) begin
      result_i <= '0;
      result_q <= '0;
    end else begin
      result_i <= accumulator_i;
      result_q <= accumulator_q;
    end
  end

endmodule
