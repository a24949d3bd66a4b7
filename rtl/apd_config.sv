// ==============================================================================
// apd_config.sv
// Configuration packets, registers and table port
// ==============================================================================

module apd_config (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // Packet and response streams
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [31:0] cfg_data,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [31:0] rsp_data,

  // Settings
  output logic [9:0]  black_level,
  output logic [17:0] threshold,
  output logic        table_loaded,

  // Counters and status
  input  logic        count_completed,
  input  logic        count_dropped,
  input  logic        count_truncated,
  input  logic        count_ahead,
  input  logic        frame_processing,
  input  logic        record_waiting,

  // Table port of the decoder
  input  logic        table_request,
  output logic        table_grant,
  input  logic        table_read,
  input  logic [8:0]  table_address,
  output logic [15:0] table_data,

  // Inverse-table SRAM
  output logic        table_clock_enable,
  output logic        table_memory_read,
  output logic        table_memory_write,
  output logic [8:0]  table_memory_address,
  output logic [15:0] table_memory_write_data,
  input  logic [15:0] table_memory_read_data
);

  localparam logic [31:0] BLOCK_ID = 32'h4150_4401;

  localparam logic [7:0] OPCODE_READ  = 8'h01;
  localparam logic [7:0] OPCODE_WRITE = 8'h02;

  localparam logic [7:0] ADDRESS_ID          = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL     = 8'h01;
  localparam logic [7:0] ADDRESS_BLACK_LEVEL = 8'h02;
  localparam logic [7:0] ADDRESS_THRESHOLD   = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS      = 8'h04;
  localparam logic [7:0] ADDRESS_FRAMES      = 8'h05;
  localparam logic [7:0] ADDRESS_DROPPED     = 8'h06;
  localparam logic [7:0] ADDRESS_TRUNCATED   = 8'h07;
  localparam logic [7:0] ADDRESS_TABLE_ADDR  = 8'h08;
  localparam logic [7:0] ADDRESS_TABLE_DATA  = 8'h09;

  localparam logic [1:0] STATUS_DONE        = 2'd0;
  localparam logic [1:0] STATUS_BAD_OPCODE  = 2'd1;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;
  localparam logic [1:0] STATUS_READ_ONLY   = 2'd3;

  // ----------------------------------------------------------------------------
  // Port capture
  // ----------------------------------------------------------------------------

  logic        word_valid;
  logic [31:0] word;
  logic        word_clock;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= cfg_valid & cfg_ready;
    end
  end

  // The word is clocked only while the host offers one, so that a quiet
  // packet port draws no clock power. It is read only in the cycle after an
  // accepted transfer, when word_valid is set.
  apd_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clock (word_clock)
  );

  always_ff @(posedge word_clock or negedge reset_n) begin
    if (!reset_n) begin
      word <= '0;
    end else if (cfg_valid) begin
      word <= cfg_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Unit clock gate
  // ----------------------------------------------------------------------------

  logic unit_enable;
  logic unit_clock;
  logic state_idle;
  logic state_write;
  logic state_header;
  logic state_read;
  logic state_drain;

  // The raw cfg_valid opens the gate, because the word that moves at this edge
  // is decoded at the next one.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      unit_enable <= 1'b0;
    end else begin
      unit_enable <= (cfg_valid & cfg_ready)
                   | word_valid
                   | ~state_idle
                   | rsp_valid
                   | count_ahead
                   | table_request
                   | table_grant
                   | table_clock_enable;
    end
  end

  apd_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clock (unit_clock)
  );

  // ----------------------------------------------------------------------------
  // Header decode
  // ----------------------------------------------------------------------------

  logic [7:0]  word_opcode;
  logic [7:0]  word_address;
  logic [15:0] word_count;
  logic        opcode_read;
  logic        opcode_write;
  logic        address_exists;
  logic        address_read_only;
  logic [1:0]  word_status;
  logic        word_done;

  assign word_opcode  = word[31:24];
  assign word_address = word[23:16];
  assign word_count   = word[15:0];

  assign opcode_read       = (word_opcode == OPCODE_READ);
  assign opcode_write      = (word_opcode == OPCODE_WRITE);
  assign address_exists    = (word_address <= ADDRESS_TABLE_DATA);
  assign address_read_only = (word_address == ADDRESS_ID)
                           | (word_address == ADDRESS_STATUS)
                           | (word_address == ADDRESS_FRAMES)
                           | (word_address == ADDRESS_DROPPED)
                           | (word_address == ADDRESS_TRUNCATED);

  always_comb begin
    if (!opcode_read && !opcode_write) begin
      word_status = STATUS_BAD_OPCODE;
    end else if (!address_exists) begin
      word_status = STATUS_BAD_ADDRESS;
    end else if (opcode_write && address_read_only) begin
      word_status = STATUS_READ_ONLY;
    end else begin
      word_status = STATUS_DONE;
    end
  end

  assign word_done = (word_status == STATUS_DONE);

  // ----------------------------------------------------------------------------
  // Packet header
  // ----------------------------------------------------------------------------

  logic        packet_clock;
  logic        header_accept;
  logic [7:0]  packet_address;
  logic [15:0] packet_count;
  logic [1:0]  packet_status;
  logic        packet_read;
  logic        target_control;
  logic        target_black_level;
  logic        target_threshold;
  logic        target_table_address;
  logic        target_table_data;
  logic        target_table_pointer;

  assign header_accept = state_idle & word_valid;

  apd_clock_gate u_packet_gate (
    .clk         (unit_clock),
    .enable      (state_idle),
    .test_enable (scan_en),
    .gated_clock (packet_clock)
  );

  always_ff @(posedge packet_clock or negedge reset_n) begin
    if (!reset_n) begin
      packet_address       <= '0;
      packet_count         <= '0;
      packet_status        <= STATUS_DONE;
      packet_read          <= 1'b0;
      target_control       <= 1'b0;
      target_black_level   <= 1'b0;
      target_threshold     <= 1'b0;
      target_table_address <= 1'b0;
      target_table_data    <= 1'b0;
      target_table_pointer <= 1'b0;
    end else if (header_accept) begin
      packet_address       <= word_address;
      packet_count         <= word_count;
      packet_status        <= word_status;
      packet_read          <= opcode_read & word_done;
      target_control       <= opcode_write & word_done & (word_address == ADDRESS_CONTROL);
      target_black_level   <= opcode_write & word_done & (word_address == ADDRESS_BLACK_LEVEL);
      target_threshold     <= opcode_write & word_done & (word_address == ADDRESS_THRESHOLD);
      target_table_address <= opcode_write & word_done & (word_address == ADDRESS_TABLE_ADDR);
      target_table_data    <= word_done & (word_address == ADDRESS_TABLE_DATA);
      target_table_pointer <= word_done & ((word_address == ADDRESS_TABLE_DATA)
                                         | (opcode_write & (word_address == ADDRESS_TABLE_ADDR)));
    end
  end

  // ----------------------------------------------------------------------------
  // Packet state machine
  // ----------------------------------------------------------------------------

  logic        data_accept;
  logic        response_load;
  logic        read_load;
  logic        read_issue;
  logic        read_stage1;
  logic        read_stage2;
  logic [15:0] words_left;
  logic        last_word;
  logic        responding;
  logic        next_idle;
  logic        next_write;
  logic        next_header;
  logic        next_read;
  logic        next_drain;

  assign data_accept = state_write & word_valid;
  assign last_word   = (words_left == 16'd1);

  // TABLE_DATA reads wait for the SRAM, other registers answer at once
  assign read_load     = target_table_data ? read_stage2 : ~rsp_valid;
  assign response_load = (state_header & ~rsp_valid) | (state_read & read_load);

  always_comb begin
    next_idle   = state_idle;
    next_write  = state_write;
    next_header = state_header;
    next_read   = state_read;
    next_drain  = state_drain;
    if (header_accept) begin
      next_idle = 1'b0;
      if (opcode_write && (word_count != 16'd0)) begin
        next_write = 1'b1;
      end else begin
        next_header = 1'b1;
      end
    end
    if (data_accept && last_word) begin
      next_write  = 1'b0;
      next_header = 1'b1;
    end
    if (state_header && !rsp_valid) begin
      next_header = 1'b0;
      if (packet_read && (packet_count != 16'd0)) begin
        next_read = 1'b1;
      end else begin
        next_drain = 1'b1;
      end
    end
    if (state_read && read_load && last_word) begin
      next_read  = 1'b0;
      next_drain = 1'b1;
    end
    if (state_drain && !rsp_valid) begin
      next_drain = 1'b0;
      next_idle  = 1'b1;
    end
  end

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      state_idle   <= 1'b1;
      state_write  <= 1'b0;
      state_header <= 1'b0;
      state_read   <= 1'b0;
      state_drain  <= 1'b0;
      responding   <= 1'b0;
      words_left   <= '0;
    end else begin
      state_idle   <= next_idle;
      state_write  <= next_write;
      state_header <= next_header;
      state_read   <= next_read;
      state_drain  <= next_drain;
      responding   <= next_header | next_read | next_drain;
      if (header_accept) begin
        words_left <= word_count;
      end else if (data_accept || (state_read && read_load)) begin
        words_left <= words_left - 16'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Word acceptance
  // ----------------------------------------------------------------------------

  logic table_write_stall;

  // Every accepted word drops ready until it has been decoded, so the header
  // of the next packet can never slip in behind the last data word.
  assign table_write_stall = target_table_data & (table_request | table_grant);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= ~(cfg_valid & cfg_ready)
                 & ~word_valid
                 & (state_idle | (state_write & ~table_write_stall));
    end
  end

  // ----------------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------------

  logic control_clock;
  logic black_level_clock;
  logic threshold_clock;

  apd_clock_gate u_control_gate (
    .clk         (unit_clock),
    .enable      (target_control),
    .test_enable (scan_en),
    .gated_clock (control_clock)
  );

  apd_clock_gate u_black_level_gate (
    .clk         (unit_clock),
    .enable      (target_black_level),
    .test_enable (scan_en),
    .gated_clock (black_level_clock)
  );

  apd_clock_gate u_threshold_gate (
    .clk         (unit_clock),
    .enable      (target_threshold),
    .test_enable (scan_en),
    .gated_clock (threshold_clock)
  );

  always_ff @(posedge control_clock or negedge reset_n) begin
    if (!reset_n) begin
      table_loaded <= 1'b0;
    end else if (data_accept && target_control) begin
      table_loaded <= word[0];
    end
  end

  always_ff @(posedge black_level_clock or negedge reset_n) begin
    if (!reset_n) begin
      black_level <= '0;
    end else if (data_accept && target_black_level) begin
      black_level <= word[9:0];
    end
  end

  always_ff @(posedge threshold_clock or negedge reset_n) begin
    if (!reset_n) begin
      threshold <= '0;
    end else if (data_accept && target_threshold) begin
      threshold <= word[17:0];
    end
  end

  // ----------------------------------------------------------------------------
  // Frame counters
  // ----------------------------------------------------------------------------

  logic        frames_clock;
  logic        dropped_clock;
  logic        truncated_clock;
  logic [15:0] frames;
  logic [15:0] dropped;
  logic [15:0] truncated;

  apd_clock_gate u_frames_gate (
    .clk         (unit_clock),
    .enable      (count_completed),
    .test_enable (scan_en),
    .gated_clock (frames_clock)
  );

  apd_clock_gate u_dropped_gate (
    .clk         (unit_clock),
    .enable      (count_dropped),
    .test_enable (scan_en),
    .gated_clock (dropped_clock)
  );

  apd_clock_gate u_truncated_gate (
    .clk         (unit_clock),
    .enable      (count_truncated),
    .test_enable (scan_en),
    .gated_clock (truncated_clock)
  );

  always_ff @(posedge frames_clock or negedge reset_n) begin
    if (!reset_n) begin
      frames <= '0;
    end else if (count_completed) begin
      frames <= frames + 16'd1;
    end
  end

  always_ff @(posedge dropped_clock or negedge reset_n) begin
    if (!reset_n) begin
      dropped <= '0;
    end else if (count_dropped) begin
      dropped <= dropped + 16'd1;
    end
  end

  always_ff @(posedge truncated_clock or negedge reset_n) begin
    if (!reset_n) begin
      truncated <= '0;
    end else if (count_truncated) begin
      truncated <= truncated + 16'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Inverse-table port
  // ----------------------------------------------------------------------------

  logic       table_pointer_clock;
  logic [8:0] table_pointer;
  logic       host_write;
  logic       host_busy;

  assign host_write = data_accept & target_table_data;
  assign read_issue = state_read & target_table_data & ~rsp_valid
                    & ~read_stage1 & ~read_stage2
                    & ~table_request & ~table_grant;

  apd_clock_gate u_table_pointer_gate (
    .clk         (unit_clock),
    .enable      (target_table_pointer),
    .test_enable (scan_en),
    .gated_clock (table_pointer_clock)
  );

  always_ff @(posedge table_pointer_clock or negedge reset_n) begin
    if (!reset_n) begin
      table_pointer <= '0;
    end else if (data_accept && target_table_address) begin
      table_pointer <= word[8:0];
    end else if (host_write || read_issue) begin
      table_pointer <= table_pointer + 9'd1;
    end
  end

  // A host word is in flight from the cycle it can move until its SRAM access
  // is done, and the decoder is granted only once none is.
  assign host_busy = (state_write & target_table_data & (cfg_ready | word_valid))
                   | read_stage1
                   | read_stage2;

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      table_grant        <= 1'b0;
      table_clock_enable <= 1'b0;
      read_stage1        <= 1'b0;
      read_stage2        <= 1'b0;
    end else begin
      table_grant        <= table_request & (table_grant | ~host_busy);
      table_clock_enable <= table_request
                          | table_grant
                          | (~state_idle & target_table_data);
      read_stage1        <= read_issue;
      read_stage2        <= read_stage1;
    end
  end

  assign table_memory_read       = table_grant ? table_read : read_issue;
  assign table_memory_write      = ~table_grant & host_write;
  assign table_memory_address    = table_grant ? table_address : table_pointer;
  assign table_memory_write_data = word[15:0];
  assign table_data              = table_memory_read_data;

  // ----------------------------------------------------------------------------
  // Responses
  // ----------------------------------------------------------------------------

  logic        response_clock;
  logic [31:0] status_word;
  logic [31:0] read_value;
  logic [31:0] response_word;

  assign status_word = {29'd0, frame_processing, record_waiting, table_loaded};

  always_comb begin
    case (packet_address[3:0])
      4'h0:    read_value = BLOCK_ID;
      4'h1:    read_value = {31'd0, table_loaded};
      4'h2:    read_value = {22'd0, black_level};
      4'h3:    read_value = {14'd0, threshold};
      4'h4:    read_value = status_word;
      4'h5:    read_value = {16'd0, frames};
      4'h6:    read_value = {16'd0, dropped};
      4'h7:    read_value = {16'd0, truncated};
      4'h8:    read_value = {23'd0, table_pointer};
      default: read_value = {16'd0, table_memory_read_data};
    endcase
  end

  assign response_word = state_header ? {6'd0, packet_status, packet_address, packet_count}
                                      : read_value;

  apd_clock_gate u_response_gate (
    .clk         (unit_clock),
    .enable      (responding),
    .test_enable (scan_en),
    .gated_clock (response_clock)
  );

  // rsp_ready only empties the output register
  always_ff @(posedge response_clock or negedge reset_n) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
      rsp_data  <= '0;
    end else begin
      if (response_load) begin
        rsp_valid <= 1'b1;
        rsp_data  <= response_word;
      end else if (rsp_ready) begin
        rsp_valid <= 1'b0;
      end
    end
  end

endmodule
