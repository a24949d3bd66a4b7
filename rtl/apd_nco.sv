// ==============================================================================
// apd_nco.sv
// Numerically controlled oscillator of one bin
// ==============================================================================

module apd_nco (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic               restart,
  input  logic [19:0]        start_phase,
  input  logic [19:0]        increment,
  input  logic               lookup,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  logic        phase_clock;
  logic        output_clock;
  logic [19:0] phase;
  logic [1:0]  quadrant;
  logic [5:0]  offset;
  logic [6:0]  mirror;
  logic [10:0] cosine_magnitude;
  logic [10:0] sine_magnitude;
  logic        cosine_negative;
  logic        sine_negative;

  // ============================================================================
  // Quarter-wave table
  // ============================================================================

  // T(j) = floor(2047 cos(2 pi j / 256) + 0.5)
  function automatic logic [10:0] quarter_wave(input logic [6:0] j);
    case (j)
      7'd0:    quarter_wave = 11'd2047;
      7'd1:    quarter_wave = 11'd2046;
      7'd2:    quarter_wave = 11'd2045;
      7'd3:    quarter_wave = 11'd2041;
      7'd4:    quarter_wave = 11'd2037;
      7'd5:    quarter_wave = 11'd2032;
      7'd6:    quarter_wave = 11'd2025;
      7'd7:    quarter_wave = 11'd2017;
      7'd8:    quarter_wave = 11'd2008;
      7'd9:    quarter_wave = 11'd1997;
      7'd10:   quarter_wave = 11'd1986;
      7'd11:   quarter_wave = 11'd1973;
      7'd12:   quarter_wave = 11'd1959;
      7'd13:   quarter_wave = 11'd1944;
      7'd14:   quarter_wave = 11'd1927;
      7'd15:   quarter_wave = 11'd1910;
      7'd16:   quarter_wave = 11'd1891;
      7'd17:   quarter_wave = 11'd1871;
      7'd18:   quarter_wave = 11'd1850;
      7'd19:   quarter_wave = 11'd1828;
      7'd20:   quarter_wave = 11'd1805;
      7'd21:   quarter_wave = 11'd1781;
      7'd22:   quarter_wave = 11'd1756;
      7'd23:   quarter_wave = 11'd1729;
      7'd24:   quarter_wave = 11'd1702;
      7'd25:   quarter_wave = 11'd1674;
      7'd26:   quarter_wave = 11'd1644;
      7'd27:   quarter_wave = 11'd1614;
      7'd28:   quarter_wave = 11'd1582;
      7'd29:   quarter_wave = 11'd1550;
      7'd30:   quarter_wave = 11'd1517;
      7'd31:   quarter_wave = 11'd1483;
      7'd32:   quarter_wave = 11'd1447;
      7'd33:   quarter_wave = 11'd1411;
      7'd34:   quarter_wave = 11'd1375;
      7'd35:   quarter_wave = 11'd1337;
      7'd36:   quarter_wave = 11'd1299;
      7'd37:   quarter_wave = 11'd1259;
      7'd38:   quarter_wave = 11'd1219;
      7'd39:   quarter_wave = 11'd1179;
      7'd40:   quarter_wave = 11'd1137;
      7'd41:   quarter_wave = 11'd1095;
      7'd42:   quarter_wave = 11'd1052;
      7'd43:   quarter_wave = 11'd1009;
      7'd44:   quarter_wave = 11'd965;
      7'd45:   quarter_wave = 11'd920;
      7'd46:   quarter_wave = 11'd875;
      7'd47:   quarter_wave = 11'd830;
      7'd48:   quarter_wave = 11'd783;
      7'd49:   quarter_wave = 11'd737;
      7'd50:   quarter_wave = 11'd690;
      7'd51:   quarter_wave = 11'd642;
      7'd52:   quarter_wave = 11'd594;
      7'd53:   quarter_wave = 11'd546;
      7'd54:   quarter_wave = 11'd497;
      7'd55:   quarter_wave = 11'd449;
      7'd56:   quarter_wave = 11'd399;
      7'd57:   quarter_wave = 11'd350;
      7'd58:   quarter_wave = 11'd300;
      7'd59:   quarter_wave = 11'd251;
      7'd60:   quarter_wave = 11'd201;
      7'd61:   quarter_wave = 11'd151;
      7'd62:   quarter_wave = 11'd100;
      7'd63:   quarter_wave = 11'd50;
      default: quarter_wave = 11'd0;
    endcase
  endfunction

  // ============================================================================
  // Phase accumulator
  // ============================================================================

  apd_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clock (phase_clock)
  );

  always_ff @(posedge phase_clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= '0;
    end else if (restart) begin
      phase <= start_phase;
    end else begin
      phase <= phase + increment;
    end
  end

  // ============================================================================
  // Cosine and sine
  // ============================================================================

  // Table index i = phase >> 12 split into quadrant and offset
  assign quadrant = phase[19:18];
  assign offset   = phase[17:12];
  assign mirror   = 7'd64 - {1'b0, offset};

  // Odd quadrants read the table mirrored; sine lags cosine by one quadrant
  assign cosine_magnitude = quadrant[0] ? quarter_wave(mirror) : quarter_wave({1'b0, offset});
  assign sine_magnitude   = quadrant[0] ? quarter_wave({1'b0, offset}) : quarter_wave(mirror);
  assign cosine_negative  = quadrant[1] ^ quadrant[0];
  assign sine_negative    = quadrant[1];

  apd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (lookup),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock or negedge reset_n) begin
    if (!reset_n) begin
      cosine <= '0;
      sine   <= '0;
    end else begin
      cosine <= cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
      sine   <= sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
    end
  end

endmodule
