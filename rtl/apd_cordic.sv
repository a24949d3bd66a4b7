// ==============================================================================
// apd_cordic.sv
// Iterative vectoring CORDIC giving a result's phase
// ==============================================================================

module apd_cordic (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               capture,
  input  logic [39:0]        operand_i,
  input  logic [39:0]        operand_q,
  output logic               finishing,
  output logic               done,
  output logic [15:0]        phase,
  output logic signed [41:0] vector_x,
  output logic signed [41:0] vector_y
);

  logic               active;
  logic               loading;
  logic               turning;
  logic               running;
  logic               datapath_clock;
  logic [3:0]         iteration;
  logic [3:0]         x_shift_high;
  logic [3:0]         x_shift_low;
  logic [3:0]         y_shift_high;
  logic [3:0]         y_shift_low;
  logic signed [41:0] x;
  logic signed [41:0] y;
  logic [19:0]        z;
  logic signed [41:0] x_shifted_high;
  logic signed [41:0] x_shifted_low;
  logic signed [41:0] y_shifted_high;
  logic signed [41:0] y_shifted_low;
  logic signed [41:0] x_shifted;
  logic signed [41:0] y_shifted;
  logic signed [41:0] x_rotated;
  logic signed [41:0] y_rotated;
  logic [19:0]        z_rotated;
  logic signed [41:0] x_loaded;
  logic signed [41:0] y_loaded;
  logic [19:0]        angle;

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------

  // Load, half turn, then sixteen iterations. capture stops after the turn
  // and leaves |I| and +-Q for the bin pick.
  assign finishing = running & ~loading & ~turning & (iteration == 4'd15);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active  <= 1'b0;
      loading <= 1'b0;
      turning <= 1'b0;
      running <= 1'b0;
      done    <= 1'b0;
    end else begin
      active  <= start | capture | loading | (running & ~finishing);
      loading <= start | capture;
      turning <= loading;
      running <= start | (running & ~finishing);
      done    <= finishing;
    end
  end

  apd_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clock (datapath_clock)
  );

  // ---------------------------------------------------------------------------
  // Arctangent table, 2^-20 turn
  // ---------------------------------------------------------------------------

  always_comb begin
    case (iteration)
      4'd0:    angle = 20'd131072;
      4'd1:    angle = 20'd77376;
      4'd2:    angle = 20'd40884;
      4'd3:    angle = 20'd20753;
      4'd4:    angle = 20'd10417;
      4'd5:    angle = 20'd5213;
      4'd6:    angle = 20'd2607;
      4'd7:    angle = 20'd1304;
      4'd8:    angle = 20'd652;
      4'd9:    angle = 20'd326;
      4'd10:   angle = 20'd163;
      4'd11:   angle = 20'd81;
      4'd12:   angle = 20'd41;
      4'd13:   angle = 20'd20;
      4'd14:   angle = 20'd10;
      default: angle = 20'd5;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Rotation
  // ---------------------------------------------------------------------------

  // The iteration count is kept in four more copies, one for each half of
  // each shifter, to cut the load on the select lines of this critical path.
  assign x_shifted_high = x >>> x_shift_high;
  assign x_shifted_low  = x >>> x_shift_low;
  assign y_shifted_high = y >>> y_shift_high;
  assign y_shifted_low  = y >>> y_shift_low;
  assign x_shifted      = {x_shifted_high[41:21], x_shifted_low[20:0]};
  assign y_shifted      = {y_shifted_high[41:21], y_shifted_low[20:0]};

  assign x_rotated = y[41] ? x - y_shifted : x + y_shifted;
  assign y_rotated = y[41] ? y + x_shifted : y - x_shifted;
  assign z_rotated = y[41] ? z - angle : z + angle;

  // The operands are loaded unchanged and turned in the next cycle, which
  // keeps the negation off the path from the result bus. The turn is written
  // as x ^ s + s so that synthesis finds no load enable to put in front of the
  // registers.
  assign x_loaded = loading ? 42'(signed'(operand_i)) : (x ^ {42{x[41]}}) + {41'd0, x[41]};
  assign y_loaded = loading ? 42'(signed'(operand_q)) : (y ^ {42{x[41]}}) + {41'd0, x[41]};

  always_ff @(posedge datapath_clock or negedge reset_n) begin
    if (!reset_n) begin
      x            <= '0;
      y            <= '0;
      z            <= '0;
      iteration    <= '0;
      x_shift_high <= '0;
      x_shift_low  <= '0;
      y_shift_high <= '0;
      y_shift_low  <= '0;
    end else if (loading | turning) begin
      x            <= x_loaded;
      y            <= y_loaded;
      z            <= loading ? {operand_i[39], 19'd0} : z;
      iteration    <= 4'd0;
      x_shift_high <= 4'd0;
      x_shift_low  <= 4'd0;
      y_shift_high <= 4'd0;
      y_shift_low  <= 4'd0;
    end else begin
      x            <= x_rotated;
      y            <= y_rotated;
      z            <= z_rotated;
      iteration    <= iteration + 4'd1;
      x_shift_high <= x_shift_high + 4'd1;
      x_shift_low  <= x_shift_low + 4'd1;
      y_shift_high <= y_shift_high + 4'd1;
      y_shift_low  <= y_shift_low + 4'd1;
    end
  end

  assign phase    = z[19:4];
  assign vector_x = x;
  assign vector_y = y;

endmodule
