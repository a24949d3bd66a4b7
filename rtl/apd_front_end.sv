// ==============================================================================
// apd_front_end.sv
// Pixel capture, profile sums and frame banks
// ==============================================================================

module apd_front_end (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // Pixel port
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic [19:0] pix_data,

  // Settings
  input  logic [9:0]  black_level,
  input  logic [17:0] threshold,

  // Frame hand-over
  output logic        frame_ready,
  output logic        frame_bank,
  output logic [17:0] frame_mean,
  output logic [17:0] frame_threshold,
  output logic        frame_dropped,
  output logic        frame_truncated,
  input  logic        frame_take,
  input  logic        frame_release,

  // Counters and status
  output logic        count_completed,
  output logic        count_dropped,
  output logic        count_truncated,
  output logic        count_ahead,
  output logic        frame_processing,

  // Bank control
  output logic        fill_bank,
  output logic [1:0]  bank_held,
  output logic [1:0]  bank_clock_enable,

  // Column SRAMs
  output logic        col_read,
  output logic [6:0]  col_read_address,
  input  logic [17:0] col_even_read_data,
  input  logic [17:0] col_odd_read_data,
  output logic        col_write,
  output logic [6:0]  col_write_address,
  output logic [17:0] col_even_write_data,
  output logic [17:0] col_odd_write_data,

  // Row SRAM
  output logic        row_write,
  output logic [7:0]  row_address,
  output logic [17:0] row_write_data
);

  // ----------------------------------------------------------------------------
  // Port capture
  // ----------------------------------------------------------------------------

  logic        pixel_valid;
  logic        pixel_start;
  logic [19:0] pixel_pair;
  logic        pixel_clock;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pixel_valid <= 1'b0;
      pixel_start <= 1'b0;
    end else begin
      pixel_valid <= pix_valid;
      pixel_start <= pix_valid & pix_sof;
    end
  end

  // The pair is clocked only while the hub offers one, so that a quiet pixel
  // port draws no clock power. It is read only in the cycle after a valid
  // pair, when pixel_valid is set, so it is a datapath register without a
  // reset, qualified by pixel_valid, which has one.
  apd_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (pix_valid),
    .test_enable (scan_en),
    .gated_clock (pixel_clock)
  );

  always_ff @(posedge pixel_clock) begin
    if (pix_valid) begin
      pixel_pair <= pix_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Unit clock gate
  // ----------------------------------------------------------------------------

  logic       unit_enable;
  logic       unit_clock;
  logic       frame_running;
  logic [1:0] bank_filling;

  // The raw pix_valid and pix_sof open the gate, because the pair sampled at
  // this edge is accepted at the next one.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      unit_enable <= 1'b0;
    end else begin
      unit_enable <= (pix_valid & (pix_sof | frame_running | pixel_start))
                   | pixel_start
                   | (|bank_filling)
                   | frame_ready
                   | (|bank_held)
                   | (|bank_clock_enable);
    end
  end

  apd_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clock (unit_clock)
  );

  // ----------------------------------------------------------------------------
  // Frame start, drop and truncation
  // ----------------------------------------------------------------------------

  logic        running_bank;
  logic        next_bank;
  logic [14:0] pair_count;
  logic        next_bank_free;
  logic        begin_fill;
  logic        truncate;
  logic        drop;
  logic        start_accept;
  logic        start_bank;
  logic        accept;
  logic [14:0] pair_index;
  logic        last_pair;

  assign next_bank_free = ~bank_filling[next_bank]
                        & ~bank_held[next_bank]
                        & ~(frame_ready & (frame_bank == next_bank));

  assign truncate     = pixel_start & frame_running;
  assign begin_fill   = pixel_start & ~frame_running & next_bank_free;
  assign drop         = pixel_start & ~frame_running & ~next_bank_free;
  assign start_accept = truncate | begin_fill;
  assign start_bank   = frame_running ? running_bank : next_bank;

  assign accept     = pixel_start ? start_accept : (pixel_valid & frame_running);
  assign pair_index = pixel_start ? 15'd0 : pair_count;
  assign last_pair  = accept & (pair_index == 15'h7fff);

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_running <= 1'b0;
      running_bank  <= 1'b0;
      next_bank     <= 1'b0;
    end else begin
      if (last_pair) begin
        frame_running <= 1'b0;
        next_bank     <= ~running_bank;
      end else if (start_accept) begin
        frame_running <= 1'b1;
      end
      if (begin_fill) begin
        running_bank <= next_bank;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Frame settings
  // ----------------------------------------------------------------------------

  logic        settings_clock;
  logic [9:0]  fill_black_level;
  logic [17:0] threshold_bank0;
  logic [17:0] threshold_bank1;

  apd_clock_gate u_settings_gate (
    .clk         (unit_clock),
    .enable      (pixel_start),
    .test_enable (scan_en),
    .gated_clock (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge reset_n) begin
    if (!reset_n) begin
      fill_black_level <= '0;
      threshold_bank0  <= '0;
      threshold_bank1  <= '0;
    end else if (start_accept) begin
      fill_black_level <= black_level;
      if (start_bank) begin
        threshold_bank1 <= threshold;
      end else begin
        threshold_bank0 <= threshold;
      end
    end
  end

  assign frame_threshold = frame_bank ? threshold_bank1 : threshold_bank0;

  // ----------------------------------------------------------------------------
  // Black-level subtract and pair stage
  // ----------------------------------------------------------------------------

  logic        pair_clock;
  logic        drop_pending;
  logic        truncate_pending;
  logic        last_dropped;
  logic        last_truncated;
  logic [9:0]  level;
  logic [9:0]  even_pixel;
  logic [9:0]  odd_pixel;
  logic [10:0] even_difference;
  logic [10:0] odd_difference;
  logic [9:0]  even_level;
  logic [9:0]  odd_level;
  logic        stage1_valid;
  logic        stage1_last;
  logic        stage1_bank;
  logic [9:0]  stage1_even;
  logic [9:0]  stage1_odd;
  logic [6:0]  stage1_column;
  logic [7:0]  stage1_row;

  // The first pair of a frame takes the black level from the register, since
  // the frame's own copy is latched at the same edge.
  assign level           = pixel_start ? black_level : fill_black_level;
  assign even_pixel      = pixel_pair[9:0];
  assign odd_pixel       = pixel_pair[19:10];
  assign even_difference = {1'b0, even_pixel} - {1'b0, level};
  assign odd_difference  = {1'b0, odd_pixel} - {1'b0, level};

  // Saturate at zero on borrow
  assign even_level = even_difference[10] ? 10'd0 : even_difference[9:0];
  assign odd_level  = odd_difference[10] ? 10'd0 : odd_difference[9:0];

  apd_clock_gate u_pair_gate (
    .clk         (unit_clock),
    .enable      (pixel_valid),
    .test_enable (scan_en),
    .gated_clock (pair_clock)
  );

  always_ff @(posedge pair_clock or negedge reset_n) begin
    if (!reset_n) begin
      pair_count     <= '0;
      last_dropped   <= 1'b0;
      last_truncated <= 1'b0;
      stage1_last    <= 1'b0;
      stage1_bank    <= 1'b0;
      stage1_even    <= '0;
      stage1_odd     <= '0;
      stage1_column  <= '0;
      stage1_row     <= '0;
    end else if (accept) begin
      pair_count    <= pair_index + 15'd1;
      stage1_last   <= last_pair;
      stage1_bank   <= begin_fill ? next_bank : running_bank;
      stage1_even   <= even_level;
      stage1_odd    <= odd_level;
      stage1_column <= pair_index[6:0];
      stage1_row    <= pair_index[14:7];
      if (last_pair) begin
        last_dropped   <= drop_pending;
        last_truncated <= truncate_pending;
      end
    end
  end

  // Column read for the pair at the port, two cycles ahead of its write
  assign col_read         = pixel_valid & ~pixel_start & frame_running & (|pair_count[14:7]);
  assign col_read_address = pair_count[6:0];

  // ----------------------------------------------------------------------------
  // Row accumulator
  // ----------------------------------------------------------------------------

  logic        row_clock;
  logic [17:0] row_sum;

  apd_clock_gate u_row_gate (
    .clk         (unit_clock),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clock (row_clock)
  );

  always_ff @(posedge row_clock or negedge reset_n) begin
    if (!reset_n) begin
      row_sum     <= '0;
      row_address <= '0;
    end else if (stage1_valid) begin
      row_sum     <= ((stage1_column == 7'd0) ? 18'd0 : row_sum) + 18'(stage1_even) + 18'(stage1_odd);
      row_address <= stage1_row;
    end
  end

  assign row_write_data = row_sum;

  // ----------------------------------------------------------------------------
  // Frame total
  // ----------------------------------------------------------------------------

  logic        total_clock;
  logic [25:0] total;

  apd_clock_gate u_total_gate (
    .clk         (unit_clock),
    .enable      (row_write),
    .test_enable (scan_en),
    .gated_clock (total_clock)
  );

  always_ff @(posedge total_clock or negedge reset_n) begin
    if (!reset_n) begin
      total <= '0;
    end else if (row_write) begin
      total <= ((row_address == 8'd0) ? 26'd0 : total) + 26'(row_sum);
    end
  end

  // ----------------------------------------------------------------------------
  // Column lanes
  // ----------------------------------------------------------------------------

  logic        even_lane_clock;
  logic        odd_lane_clock;
  logic        stage2_valid;
  logic        stage2_last;
  logic        stage2_bank;
  logic        stage2_first_row;
  logic [6:0]  stage2_column;
  logic [9:0]  stage2_even;
  logic [9:0]  stage2_odd;

  apd_clock_gate u_even_lane_gate (
    .clk         (unit_clock),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clock (even_lane_clock)
  );

  apd_clock_gate u_odd_lane_gate (
    .clk         (unit_clock),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clock (odd_lane_clock)
  );

  always_ff @(posedge even_lane_clock or negedge reset_n) begin
    if (!reset_n) begin
      stage2_last      <= 1'b0;
      stage2_bank      <= 1'b0;
      stage2_first_row <= 1'b0;
      stage2_column    <= '0;
      stage2_even      <= '0;
    end else if (stage1_valid) begin
      stage2_last      <= stage1_last;
      stage2_bank      <= stage1_bank;
      stage2_first_row <= (stage1_row == 8'd0);
      stage2_column    <= stage1_column;
      stage2_even      <= stage1_even;
    end
  end

  always_ff @(posedge odd_lane_clock or negedge reset_n) begin
    if (!reset_n) begin
      stage2_odd <= '0;
    end else if (stage1_valid) begin
      stage2_odd <= stage1_odd;
    end
  end

  // Column read-modify-write
  assign col_write           = stage2_valid;
  assign col_write_address   = stage2_column;
  assign col_even_write_data = (stage2_first_row ? 18'd0 : col_even_read_data) + 18'(stage2_even);
  assign col_odd_write_data  = (stage2_first_row ? 18'd0 : col_odd_read_data) + 18'(stage2_odd);

  // Reads only occur from row 1 on, when the lane stage already carries the
  // same frame, so one bank select serves reads, read data and writes.
  assign fill_bank = stage2_bank;

  // ----------------------------------------------------------------------------
  // Pipeline control
  // ----------------------------------------------------------------------------

  logic stage3_last;
  logic stage3_bank;

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      row_write    <= 1'b0;
      stage3_last  <= 1'b0;
      stage3_bank  <= 1'b0;
    end else begin
      stage1_valid <= accept;
      stage2_valid <= stage1_valid;
      row_write    <= stage1_valid & (stage1_column == 7'd127);
      stage3_last  <= stage2_valid & stage2_last;
      stage3_bank  <= stage2_bank;
    end
  end

  // ----------------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------------

  // A frame completes one cycle after its last column and row writes. Its
  // dropped and truncated flags are taken when its last pair arrives, so that
  // a frame lost in the few cycles before completion is reported by the next
  // record, in stream order.
  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_filling      <= 2'b00;
      bank_held         <= 2'b00;
      bank_clock_enable <= 2'b00;
      frame_ready       <= 1'b0;
      frame_bank        <= 1'b0;
      drop_pending      <= 1'b0;
      truncate_pending  <= 1'b0;
      count_completed   <= 1'b0;
      count_dropped     <= 1'b0;
      count_truncated   <= 1'b0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (begin_fill && (next_bank == 1'(bank))) begin
          bank_filling[bank] <= 1'b1;
        end else if (stage3_last && (stage3_bank == 1'(bank))) begin
          bank_filling[bank] <= 1'b0;
        end
        if (frame_take && (frame_bank == 1'(bank))) begin
          bank_held[bank] <= 1'b1;
        end else if (frame_release) begin
          bank_held[bank] <= 1'b0;
        end
        bank_clock_enable[bank] <= bank_filling[bank]
                                 | bank_held[bank]
                                 | (frame_take & (frame_bank == 1'(bank)));
      end

      if (stage3_last) begin
        frame_ready <= 1'b1;
        frame_bank  <= stage3_bank;
      end else if (frame_take) begin
        frame_ready <= 1'b0;
      end

      drop_pending     <= drop | (drop_pending & ~last_pair);
      truncate_pending <= truncate | (truncate_pending & ~last_pair);
      count_completed  <= stage3_last;
      count_dropped    <= drop;
      count_truncated  <= truncate;
    end
  end

  assign count_ahead      = pixel_start | stage3_last;
  assign frame_processing = frame_ready | (|bank_held);

  // ----------------------------------------------------------------------------
  // Completed frame
  // ----------------------------------------------------------------------------

  logic frame_clock;

  apd_clock_gate u_frame_gate (
    .clk         (unit_clock),
    .enable      (stage3_last),
    .test_enable (scan_en),
    .gated_clock (frame_clock)
  );

  always_ff @(posedge frame_clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_mean      <= '0;
      frame_dropped   <= 1'b0;
      frame_truncated <= 1'b0;
    end else if (stage3_last) begin
      frame_mean      <= total[25:8];
      frame_dropped   <= last_dropped;
      frame_truncated <= last_truncated;
    end
  end

endmodule
