// ==============================================================================
// apd_record.sv
// Output register of the record stream
// ==============================================================================

module apd_record (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // From the decoder
  input  logic        record_valid,
  input  logic [95:0] record_data,
  output logic        record_accept,

  // Record port
  output logic        res_valid,
  input  logic        res_ready,
  output logic [95:0] res_data
);

  logic unit_enable;
  logic unit_clock;

  // Clock gate, open while a record is offered or waiting
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      unit_enable <= 1'b0;
    end else begin
      unit_enable <= record_valid | res_valid;
    end
  end

  apd_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clock (unit_clock)
  );

  // A record is taken only into an empty register, so that res_ready reaches
  // nothing beyond the register itself.
  assign record_accept = unit_enable & ~res_valid;

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_data  <= '0;
    end else begin
      if (record_valid && record_accept) begin
        res_valid <= 1'b1;
        res_data  <= record_data;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

endmodule
