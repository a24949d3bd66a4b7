// ==============================================================================
// nefyn_apd.sv
// Absolute-position decoder top level
// ==============================================================================

module nefyn_apd
  import apd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Pixels
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic [19:0] pix_data,

  // Configuration
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [31:0] cfg_data,

  // Responses
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [31:0] rsp_data,

  // Records
  output logic        res_valid,
  input  logic        res_ready,
  output logic [95:0] res_data,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // ----------------------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------------------

  logic reset_n;

  apd_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset_n   (reset_n)
  );

  // Every clock gate opens while reset is asserted. A register model whose
  // reset acts only on a falling reset_n would otherwise keep its start value
  // behind a closed gate when reset_n is low from the first cycle.
  logic gate_test_enable;

  assign gate_test_enable = scan_en | ~reset_n;

  // ----------------------------------------------------------------------------
  // Unit interconnect
  // ----------------------------------------------------------------------------

  // Settings and counters
  logic [9:0]            black_level;
  logic [17:0]           threshold;
  logic                  table_loaded;
  logic                  count_completed;
  logic                  count_dropped;
  logic                  count_truncated;
  logic                  count_ahead;
  logic                  frame_processing;

  // Frame hand-over
  logic                  frame_ready;
  logic                  frame_bank;
  logic [17:0]           frame_mean;
  logic [17:0]           frame_threshold;
  logic                  frame_dropped;
  logic                  frame_truncated;
  logic                  frame_take;
  logic                  frame_release;
  logic                  decoder_idle;

  // Front-end SRAM side
  logic                  fill_bank;
  logic [1:0]            bank_held;
  logic [1:0]            bank_clock_enable;
  logic                  fill_col_read;
  logic [6:0]            fill_col_read_address;
  logic [17:0]           fill_col_even_read_data;
  logic [17:0]           fill_col_odd_read_data;
  logic                  fill_col_write;
  logic [6:0]            fill_col_write_address;
  logic [17:0]           fill_col_even_write_data;
  logic [17:0]           fill_col_odd_write_data;
  logic                  fill_row_write;
  logic [7:0]            fill_row_address;
  logic [17:0]           fill_row_write_data;

  // Correlator SRAM side
  logic                  held_col_read;
  logic                  held_col_odd;
  logic [6:0]            held_col_address;
  logic                  held_row_read;
  logic [7:0]            held_row_address;
  logic [17:0]           held_col_even_data;
  logic [17:0]           held_col_odd_data;
  logic [17:0]           held_row_data;

  // Correlator results
  logic                  result_valid;
  logic                  result_axis;
  logic                  result_refine;
  logic [2:0]            result_pass;
  logic [BINS*40-1:0]    result_i;
  logic [BINS*40-1:0]    result_q;
  logic                  refine_ready_x;
  logic                  refine_ready_y;
  logic [3:0]            refine_k_x;
  logic [3:0]            refine_k_y;
  logic                  tap_valid;
  logic                  tap_axis;
  logic [7:0]            tap_index;
  logic [17:0]           tap_profile;

  // Phase results
  logic [15:0]           sweep_phase_x;
  logic [15:0]           sweep_phase_y;
  logic                  refined_valid_x;
  logic                  refined_valid_y;
  logic [15:0]           pitch_x;
  logic [15:0]           pitch_y;
  logic signed [20:0]    centre_phase_x;
  logic signed [20:0]    centre_phase_y;

  // Table port
  logic                  table_request;
  logic                  table_grant;
  logic                  table_read;
  logic [8:0]            table_address;
  logic [15:0]           table_data;
  logic                  table_clock_enable;
  logic                  table_memory_read;
  logic                  table_memory_write;
  logic [8:0]            table_memory_address;
  logic [15:0]           table_memory_write_data;
  logic [15:0]           table_memory_read_data;

  // Records
  logic                  record_valid;
  logic [95:0]           record_data;
  logic                  record_accept;

  // ----------------------------------------------------------------------------
  // Units
  // ----------------------------------------------------------------------------

  apd_front_end u_front_end (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (gate_test_enable),
    .pix_valid           (pix_valid),
    .pix_sof             (pix_sof),
    .pix_data            (pix_data),
    .black_level         (black_level),
    .threshold           (threshold),
    .frame_ready         (frame_ready),
    .frame_bank          (frame_bank),
    .frame_mean          (frame_mean),
    .frame_threshold     (frame_threshold),
    .frame_dropped       (frame_dropped),
    .frame_truncated     (frame_truncated),
    .frame_take          (frame_take),
    .frame_release       (frame_release),
    .count_completed     (count_completed),
    .count_dropped       (count_dropped),
    .count_truncated     (count_truncated),
    .count_ahead         (count_ahead),
    .frame_processing    (frame_processing),
    .fill_bank           (fill_bank),
    .bank_held           (bank_held),
    .bank_clock_enable   (bank_clock_enable),
    .col_read            (fill_col_read),
    .col_read_address    (fill_col_read_address),
    .col_even_read_data  (fill_col_even_read_data),
    .col_odd_read_data   (fill_col_odd_read_data),
    .col_write           (fill_col_write),
    .col_write_address   (fill_col_write_address),
    .col_even_write_data (fill_col_even_write_data),
    .col_odd_write_data  (fill_col_odd_write_data),
    .row_write           (fill_row_write),
    .row_address         (fill_row_address),
    .row_write_data      (fill_row_write_data)
  );

  apd_correlator u_correlator (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (gate_test_enable),
    .frame_ready     (frame_ready),
    .frame_bank      (frame_bank),
    .frame_mean      (frame_mean),
    .decoder_idle    (decoder_idle),
    .frame_take      (frame_take),
    .col_read        (held_col_read),
    .col_odd         (held_col_odd),
    .col_address     (held_col_address),
    .row_read        (held_row_read),
    .row_address     (held_row_address),
    .col_even_data   (held_col_even_data),
    .col_odd_data    (held_col_odd_data),
    .row_data        (held_row_data),
    .result_valid    (result_valid),
    .result_axis     (result_axis),
    .result_refine   (result_refine),
    .result_pass     (result_pass),
    .result_i        (result_i),
    .result_q        (result_q),
    .refine_ready_x  (refine_ready_x),
    .refine_ready_y  (refine_ready_y),
    .refine_k_x      (refine_k_x),
    .refine_k_y      (refine_k_y),
    .tap_valid       (tap_valid),
    .tap_axis        (tap_axis),
    .tap_index       (tap_index),
    .tap_profile     (tap_profile),
    .correlator_done ()
  );

  apd_phase u_phase (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (gate_test_enable),
    .frame_take      (frame_take),
    .result_valid    (result_valid),
    .result_axis     (result_axis),
    .result_refine   (result_refine),
    .result_pass     (result_pass),
    .result_i        (result_i),
    .result_q        (result_q),
    .refine_ready_x  (refine_ready_x),
    .refine_ready_y  (refine_ready_y),
    .refine_k_x      (refine_k_x),
    .refine_k_y      (refine_k_y),
    .sweep_phase_x   (sweep_phase_x),
    .sweep_phase_y   (sweep_phase_y),
    .refined_valid_x (refined_valid_x),
    .refined_valid_y (refined_valid_y),
    .pitch_x         (pitch_x),
    .pitch_y         (pitch_y),
    .centre_phase_x  (centre_phase_x),
    .centre_phase_y  (centre_phase_y)
  );

  apd_decoder u_decoder (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (gate_test_enable),
    .frame_ready     (frame_ready),
    .frame_take      (frame_take),
    .frame_threshold (frame_threshold),
    .frame_dropped   (frame_dropped),
    .frame_truncated (frame_truncated),
    .tap_valid       (tap_valid),
    .tap_axis        (tap_axis),
    .tap_index       (tap_index),
    .tap_profile     (tap_profile),
    .refine_ready_x  (refine_ready_x),
    .refine_ready_y  (refine_ready_y),
    .refine_k_x      (refine_k_x),
    .refine_k_y      (refine_k_y),
    .sweep_phase_x   (sweep_phase_x),
    .sweep_phase_y   (sweep_phase_y),
    .refined_valid_x (refined_valid_x),
    .refined_valid_y (refined_valid_y),
    .pitch_x         (pitch_x),
    .pitch_y         (pitch_y),
    .centre_phase_x  (centre_phase_x),
    .centre_phase_y  (centre_phase_y),
    .table_request   (table_request),
    .table_grant     (table_grant),
    .table_read      (table_read),
    .table_address   (table_address),
    .table_data      (table_data),
    .table_loaded    (table_loaded),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_accept   (record_accept),
    .frame_release   (frame_release),
    .decoder_idle    (decoder_idle)
  );

  apd_record u_record (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (gate_test_enable),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .record_accept (record_accept),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data)
  );

  apd_config u_config (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .scan_en                 (gate_test_enable),
    .cfg_valid               (cfg_valid),
    .cfg_ready               (cfg_ready),
    .cfg_data                (cfg_data),
    .rsp_valid               (rsp_valid),
    .rsp_ready               (rsp_ready),
    .rsp_data                (rsp_data),
    .black_level             (black_level),
    .threshold               (threshold),
    .table_loaded            (table_loaded),
    .count_completed         (count_completed),
    .count_dropped           (count_dropped),
    .count_truncated         (count_truncated),
    .count_ahead             (count_ahead),
    .frame_processing        (frame_processing),
    .record_waiting          (res_valid),
    .table_request           (table_request),
    .table_grant             (table_grant),
    .table_read              (table_read),
    .table_address           (table_address),
    .table_data              (table_data),
    .table_clock_enable      (table_clock_enable),
    .table_memory_read       (table_memory_read),
    .table_memory_write      (table_memory_write),
    .table_memory_address    (table_memory_address),
    .table_memory_write_data (table_memory_write_data),
    .table_memory_read_data  (table_memory_read_data)
  );

  // ----------------------------------------------------------------------------
  // Bank multiplexers
  // ----------------------------------------------------------------------------

  // The front end drives the bank it fills, the correlator the bank it holds.
  // A bank is never filled and held at once.
  logic [1:0]  col_even_read;
  logic [1:0]  col_odd_read;
  logic [7:0]  col_read_address [2];
  logic [1:0]  col_write;
  logic [7:0]  col_write_address;
  logic [17:0] col_even_data [2];
  logic [17:0] col_odd_data [2];
  logic [1:0]  row_read;
  logic [1:0]  row_write;
  logic [7:0]  row_address [2];
  logic [17:0] row_data [2];
  logic [1:0]  fill_select;

  assign fill_select       = fill_bank ? 2'b10 : 2'b01;
  assign col_write_address = {1'b0, fill_col_write_address};

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_held[bank]) begin
        col_even_read[bank]    = held_col_read & ~held_col_odd;
        col_odd_read[bank]     = held_col_read & held_col_odd;
        col_read_address[bank] = {1'b0, held_col_address};
        row_read[bank]         = held_row_read;
        row_address[bank]      = held_row_address;
      end else begin
        col_even_read[bank]    = fill_col_read & fill_select[bank];
        col_odd_read[bank]     = fill_col_read & fill_select[bank];
        col_read_address[bank] = {1'b0, fill_col_read_address};
        row_read[bank]         = 1'b0;
        row_address[bank]      = fill_row_address;
      end
      col_write[bank] = fill_col_write & fill_select[bank];
      row_write[bank] = fill_row_write & fill_select[bank];
    end
  end

  assign fill_col_even_read_data = fill_bank ? col_even_data[1] : col_even_data[0];
  assign fill_col_odd_read_data  = fill_bank ? col_odd_data[1] : col_odd_data[0];
  assign held_col_even_data      = bank_held[1] ? col_even_data[1] : col_even_data[0];
  assign held_col_odd_data       = bank_held[1] ? col_odd_data[1] : col_odd_data[0];
  assign held_row_data           = bank_held[1] ? row_data[1] : row_data[0];

  // ----------------------------------------------------------------------------
  // SRAM clock gates
  // ----------------------------------------------------------------------------

  logic col_even0_clock;
  logic col_odd0_clock;
  logic row0_clock;
  logic col_even1_clock;
  logic col_odd1_clock;
  logic row1_clock;
  logic table_clock;

  apd_clock_gate u_col_even0_gate (
    .clk         (clk),
    .enable      (bank_clock_enable[0]),
    .test_enable (gate_test_enable),
    .gated_clock (col_even0_clock)
  );

  apd_clock_gate u_col_odd0_gate (
    .clk         (clk),
    .enable      (bank_clock_enable[0]),
    .test_enable (gate_test_enable),
    .gated_clock (col_odd0_clock)
  );

  apd_clock_gate u_row0_gate (
    .clk         (clk),
    .enable      (bank_clock_enable[0]),
    .test_enable (gate_test_enable),
    .gated_clock (row0_clock)
  );

  apd_clock_gate u_col_even1_gate (
    .clk         (clk),
    .enable      (bank_clock_enable[1]),
    .test_enable (gate_test_enable),
    .gated_clock (col_even1_clock)
  );

  apd_clock_gate u_col_odd1_gate (
    .clk         (clk),
    .enable      (bank_clock_enable[1]),
    .test_enable (gate_test_enable),
    .gated_clock (col_odd1_clock)
  );

  apd_clock_gate u_row1_gate (
    .clk         (clk),
    .enable      (bank_clock_enable[1]),
    .test_enable (gate_test_enable),
    .gated_clock (row1_clock)
  );

  apd_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_clock_enable),
    .test_enable (gate_test_enable),
    .gated_clock (table_clock)
  );

  // ----------------------------------------------------------------------------
  // SRAMs
  // ----------------------------------------------------------------------------

  apd_sram_2p_256x32 u_col_even0 (
    .clk           (col_even0_clock),
    .reset_n       (reset_n),
    .scan_mode     (scan_mode),
    .read          (col_even_read[0]),
    .read_address  (col_read_address[0]),
    .read_data     (col_even_data[0]),
    .write         (col_write[0]),
    .write_address (col_write_address),
    .write_data    (fill_col_even_write_data)
  );

  apd_sram_2p_256x32 u_col_odd0 (
    .clk           (col_odd0_clock),
    .reset_n       (reset_n),
    .scan_mode     (scan_mode),
    .read          (col_odd_read[0]),
    .read_address  (col_read_address[0]),
    .read_data     (col_odd_data[0]),
    .write         (col_write[0]),
    .write_address (col_write_address),
    .write_data    (fill_col_odd_write_data)
  );

  apd_sram_2p_256x32 u_col_even1 (
    .clk           (col_even1_clock),
    .reset_n       (reset_n),
    .scan_mode     (scan_mode),
    .read          (col_even_read[1]),
    .read_address  (col_read_address[1]),
    .read_data     (col_even_data[1]),
    .write         (col_write[1]),
    .write_address (col_write_address),
    .write_data    (fill_col_even_write_data)
  );

  apd_sram_2p_256x32 u_col_odd1 (
    .clk           (col_odd1_clock),
    .reset_n       (reset_n),
    .scan_mode     (scan_mode),
    .read          (col_odd_read[1]),
    .read_address  (col_read_address[1]),
    .read_data     (col_odd_data[1]),
    .write         (col_write[1]),
    .write_address (col_write_address),
    .write_data    (fill_col_odd_write_data)
  );

  apd_sram_1p_256x32 u_row0 (
    .clk        (row0_clock),
    .reset_n    (reset_n),
    .scan_mode  (scan_mode),
    .read       (row_read[0]),
    .write      (row_write[0]),
    .address    (row_address[0]),
    .write_data (fill_row_write_data),
    .read_data  (row_data[0])
  );

  apd_sram_1p_256x32 u_row1 (
    .clk        (row1_clock),
    .reset_n    (reset_n),
    .scan_mode  (scan_mode),
    .read       (row_read[1]),
    .write      (row_write[1]),
    .address    (row_address[1]),
    .write_data (fill_row_write_data),
    .read_data  (row_data[1])
  );

  apd_sram_1p_512x16 u_table (
    .clk        (table_clock),
    .reset_n    (reset_n),
    .scan_mode  (scan_mode),
    .read       (table_memory_read),
    .write      (table_memory_write),
    .address    (table_memory_address),
    .write_data (table_memory_write_data),
    .read_data  (table_memory_read_data)
  );

endmodule
