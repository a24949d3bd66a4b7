// ==============================================================================
// apd_sram_1p_256x32.sv
// Single-port row profile SRAM with read capture
// ==============================================================================

module apd_sram_1p_256x32 (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_mode,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [17:0] write_data,
  output logic [17:0] read_data
);

  logic        read_enable;
  logic        write_enable;
  logic        memory_enable;
  logic        read_pending;
  logic [31:0] read_word;

  // Memory enable held low in scan mode
  assign read_enable   = read & ~write & ~scan_mode;
  assign write_enable  = write & ~scan_mode;
  assign memory_enable = read_enable | write_enable;

  // Bits 31:18 are masked and never written
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       ({14'd0, write_data}),
    .A_DLY       (1'b1),
    .A_DOUT      (read_word),
    .A_BM        (32'h0003_ffff),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Read capture at the macro pins
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_data <= '0;
    end else if (read_pending) begin
      read_data <= read_word[17:0];
    end
  end

endmodule
