// ==============================================================================
// scan_shift_tb.sv
// Shift test of every scan chain of the netlist
// ==============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam int  BLOCK  = 32;
  localparam int  EXTRA  = 256;

  logic       clk;
  logic       rst_n;
  logic       scan_en;
  logic       scan_mode;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  nefyn_apd dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pix_valid (1'b0),
    .pix_sof   (1'b0),
    .pix_data  (20'd0),
    .cfg_valid (1'b0),
    .cfg_data  (32'd0),
    .cfg_ready (),
    .rsp_ready (1'b0),
    .rsp_valid (),
    .rsp_data  (),
    .res_ready (1'b0),
    .res_valid (),
    .res_data  (),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ============================================================================
  // Chains traced from the netlist
  // ============================================================================

  `include "scan_chains.svh"

  // ============================================================================
  // Pattern
  // ============================================================================

  localparam int CYCLES = LONGEST + EXTRA;

  logic [CYCLES-1:0] pattern [CHAINS];

  // Ones come first so that a reset still held after rst_n rises shows up
  task automatic make_patterns;
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
      for (int bit_index = 0; bit_index < CYCLES; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        if (bit_index < BLOCK)
          pattern[chain][bit_index] = 1'b1;
        else if (bit_index < 2 * BLOCK)
          pattern[chain][bit_index] = 1'b0;
        else if (bit_index < 3 * BLOCK)
          pattern[chain][bit_index] = bit_index[0];
        else
          pattern[chain][bit_index] = state[31];
      end
    end
  endtask

  // ============================================================================
  // Checks
  // ============================================================================

  int    reset_checked [CHAINS];
  int    compared      [CHAINS];
  int    mismatches    [CHAINS];
  int    unknown       [CHAINS];
  int    enable_high;
  int    failures;
  string first_failure;

  // Sample s is taken before rising edge s. The first samples unload the
  // reset state, and from sample chain_length on every scan_out carries the
  // scan_in of exactly chain_length cycles earlier.
  task automatic check_sample(input int sample);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (sample < chain_length[chain]) begin
        if (reset_unload[chain][sample] == "x")
          continue;
        expected = (reset_unload[chain][sample] == "1");
        reset_checked[chain]++;
      end else begin
        expected = pattern[chain][sample - chain_length[chain]] ^ chain_inverted[chain];
        compared[chain]++;
      end
      if ($isunknown(scan_out[chain]))
        unknown[chain]++;
      else if (scan_out[chain] !== expected)
        mismatches[chain]++;
      if (scan_out[chain] !== expected && mismatches[chain] + unknown[chain] <= 3)
        $display("chain %0d: sample %0d is %b, expected %b", chain, sample, scan_out[chain], expected);
    end
    if (memory_enable !== '0) begin
      enable_high++;
      if (enable_high <= 3)
        $display("memory enable %b at sample %0d", memory_enable, sample);
    end
  endtask

  task automatic shift_cycle(input int cycle);
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][cycle];
    #(PERIOD / 4) clk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
    #(PERIOD / 4);
  endtask

  // ============================================================================
  // Sequence
  // ============================================================================

  initial begin
    make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      reset_checked[chain] = 0;
      compared[chain]      = 0;
      mismatches[chain]    = 0;
      unknown[chain]       = 0;
    end
    enable_high = 0;

    clk       = 1'b0;
    rst_n     = 1'b1;
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    #(PERIOD);

    // Reset with the clock stopped, so that only the bypass can release it
    // in time for the first edge after rst_n rises.
    rst_n = 1'b0;
    #(4 * PERIOD);
    rst_n = 1'b1;
    #(PERIOD / 2);

    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      check_sample(cycle);
      if (cycle < CYCLES)
        shift_cycle(cycle);
    end

    // Results
    failures = 0;
    $display("%5s  %6s  %8s  %11s  %8s  %10s  %7s", "chain", "length", "inverted", "reset bits",
             "compared", "mismatches", "unknown");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %8s  %11d  %8d  %10d  %7d", chain, chain_length[chain],
               chain_inverted[chain] ? "yes" : "no", reset_checked[chain], compared[chain],
               mismatches[chain], unknown[chain]);
      if (mismatches[chain] != 0 || unknown[chain] != 0 || compared[chain] < 64) begin
        if (failures == 0)
          first_failure = $sformatf("chain %0d has %0d mismatches and %0d unknown bits in %0d",
                                    chain, mismatches[chain], unknown[chain],
                                    reset_checked[chain] + compared[chain]);
        failures++;
      end
    end
    $display("memory enables high in %0d of %0d samples", enable_high, CYCLES + 1);
    $display("shift cycles %0d at %0.1f ns", CYCLES, PERIOD);

    if (failures != 0)
      $display("SHIFT FAIL: %0d of %0d chains shifted wrongly, %s", failures, CHAINS, first_failure);
    else if (enable_high != 0)
      $display("SHIFT FAIL: a memory enable was high in shift, in %0d samples", enable_high);
    else
      $display("SHIFT PASS");
    $finish;
  end

endmodule
