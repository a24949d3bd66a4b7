// ==============================================================================
// apd_reset_sync.sv
// Two-stage reset release synchronizer
// ==============================================================================

module apd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // Bypass in scan mode so that the reset is controllable from the port
  assign reset_n = scan_mode ? rst_n : stage_second;

endmodule
