// ==============================================================================
// apd_sram_2p_256x32.sv
// Two-port column profile SRAM with read capture
// ==============================================================================

module apd_sram_2p_256x32 (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_mode,
  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [17:0] read_data,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [17:0] write_data
);

  logic        read_enable;
  logic        write_enable;
  logic        read_pending;
  logic [31:0] read_word;

  // Memory enables held low in scan mode
  assign read_enable  = read & ~scan_mode;
  assign write_enable = write & ~scan_mode;

  // Port A reads and port B writes, bits 31:18 are never written
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_word),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       ({14'd0, write_data}),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (32'h0003_ffff),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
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
