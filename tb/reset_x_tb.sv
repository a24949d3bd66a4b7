// ==============================================================================
// reset_x_tb.sv
// Four-state check of the control outputs after reset
// ==============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  logic        clk;
  logic        rst_n;
  logic        pix_valid;
  logic        pix_sof;
  logic [19:0] pix_data;
  logic        cfg_valid;
  logic [31:0] cfg_data;
  logic        rsp_ready;
  logic        res_ready;
  logic        cfg_ready;
  logic        rsp_valid;
  logic        res_valid;
  logic [31:0] rsp_data;
  logic [95:0] res_data;
  logic [7:0]  scan_out;
  integer      errors;
  integer      cycle;

  // Stream inputs stay unknown until reset ends, since the block ignores them
  // in reset. The scan inputs are held at their operating values.
  nefyn_apd dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pix_valid (pix_valid),
    .pix_sof   (pix_sof),
    .pix_data  (pix_data),
    .cfg_valid (cfg_valid),
    .cfg_ready (cfg_ready),
    .cfg_data  (cfg_data),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_data  (rsp_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #4.1665 clk = ~clk;
  end

  // Reset at its minimum length from an unknown start
  initial begin
    errors    = 0;
    rst_n     = 1'bx;
    pix_valid = 1'bx;
    pix_sof   = 1'bx;
    pix_data  = 'x;
    cfg_valid = 1'bx;
    cfg_data  = 'x;
    rsp_ready = 1'bx;
    res_ready = 1'bx;
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n     = 1'b1;
    pix_valid = 1'b0;
    pix_sof   = 1'b0;
    pix_data  = '0;
    cfg_valid = 1'b0;
    cfg_data  = '0;
    rsp_ready = 1'b1;
    res_ready = 1'b1;
    repeat (200) @(negedge clk);
    if (errors == 0) begin
      $display("RESET X CHECK PASS: control outputs known from the first edge in reset");
    end else begin
      $display("RESET X CHECK FAIL: %0d unknown control outputs", errors);
    end
    $finish;
  end

  // Control outputs from the first edge with reset asserted
  initial begin
    cycle = 0;
    wait (rst_n === 1'b0);
    forever begin
      @(posedge clk);
      #1;
      cycle = cycle + 1;
      if ((^{cfg_ready, rsp_valid, res_valid, scan_out}) === 1'bx) begin
        errors = errors + 1;
        $display("unknown control output at cycle %0d: cfg_ready %b rsp_valid %b res_valid %b scan_out %b",
                 cycle, cfg_ready, rsp_valid, res_valid, scan_out);
      end
    end
  end

endmodule
