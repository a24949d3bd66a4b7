// ==============================================================================
// apd_pkg.sv
// Parameters and phase increments of nefyn_apd
// ==============================================================================

package apd_pkg;

  parameter int BINS = 4;

  localparam int SWEEP_PASSES = (16 + BINS - 1) / BINS;

  // Phase increment of candidate k, in units of 2^-20 turn
  function automatic logic [19:0] phase_increment(input logic [3:0] k);
    case (k)
      4'd0:    phase_increment = 20'd87381;
      4'd1:    phase_increment = 20'd82782;
      4'd2:    phase_increment = 20'd78643;
      4'd3:    phase_increment = 20'd74898;
      4'd4:    phase_increment = 20'd71494;
      4'd5:    phase_increment = 20'd68385;
      4'd6:    phase_increment = 20'd65536;
      4'd7:    phase_increment = 20'd62915;
      4'd8:    phase_increment = 20'd60495;
      4'd9:    phase_increment = 20'd58254;
      4'd10:   phase_increment = 20'd56174;
      4'd11:   phase_increment = 20'd54237;
      4'd12:   phase_increment = 20'd52429;
      4'd13:   phase_increment = 20'd50738;
      4'd14:   phase_increment = 20'd49152;
      default: phase_increment = 20'd47663;
    endcase
  endfunction

endpackage
