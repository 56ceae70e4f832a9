// Edge-aware upsampler of the two latest merged coarse rows.
// Each row keeps a window of COARSE_TAPS / 2 coarse samples that moves once every four beats.
// The window loads straight from the coarse store's read registers, which are read one word
// ahead on a fixed beat phase, with word 0 read in the gap before the line. Every tap is
// weighted by its spatial phase and by the luma similarity table, and the weighted envelopes
// are summed over stages 3 to 10.
module upsampler #(
  parameter int COARSE_TAPS = 4,
  parameter int LINE_PIXELS = 7680
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             pixel_valid,
  input  logic [11:0]      pixel_beat_index,
  input  logic [12:0]      pixel_line_index,
  input  logic [11:0]      pixel_luma_even,
  input  logic [11:0]      pixel_luma_odd,
  input  logic [9:0]       last_column,
  input  logic [3:0]       sim_shift,
  input  logic [127:0]     sim_table,

  output logic [3:0]       row_read_enable,
  output logic [7:0]       row_read_address,
  input  logic [3:0][87:0] row_read_data,

  output logic [29:0]      sum_max_even,
  output logic [29:0]      sum_min_even,
  output logic [13:0]      weight_even,
  output logic [29:0]      sum_max_odd,
  output logic [29:0]      sum_min_odd,
  output logic [13:0]      weight_odd
);

  // Window entries run from the leftmost column to the newest one, which is i0 + LEAD.
  localparam int COLUMNS = COARSE_TAPS / 2;
  localparam int NEWEST = COLUMNS - 1;
  localparam int LEAD = (COARSE_TAPS == 2) ? 0 : 1;

  function automatic logic [43:0] coarse_sample(input logic [3:0][87:0] data, input logic pair, input logic parity, input logic half);
    logic [87:0] word;
    word = data[{pair, parity}];
    return half ? word[87:44] : word[43:0];
  endfunction

  function automatic logic [3:0] bank_mask(input logic [1:0] pairs, input logic parity);
    logic [3:0] mask;
    mask = 4'd0;
    mask[{pairs[0], parity}] = 1'b1;
    mask[{pairs[1], parity}] = 1'b1;
    return mask;
  endfunction

  function automatic logic [11:0] distance(input logic [11:0] a, input logic [11:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  function automatic logic [3:0] similarity_index(input logic [11:0] difference, input logic [3:0] shift);
    logic [11:0] shifted;
    shifted = difference >> shift;
    return (shifted[11:4] != 8'd0) ? 4'd15 : shifted[3:0];
  endfunction

  function automatic logic [3:0] horizontal_weight(input int entry, input logic [2:0] fx);
    logic [3:0] left;
    logic [3:0] right;
    left = 4'd8 - {1'b0, fx};
    right = {1'b0, fx};
    if (COARSE_TAPS == 2) begin
      return 4'd8;
    end else if (COARSE_TAPS == 4) begin
      return (entry == 0) ? left : right;
    end else if (entry == 0) begin
      return left >> 1;
    end else if (entry == 1) begin
      return 4'd4;
    end else begin
      return (right + 4'd1) >> 1;
    end
  endfunction

  // line decode, row 0 is c - 1 and row 1 is c
  logic [12:0] line_before;
  logic        line_zero;
  logic [1:0]  row_pair;
  logic [1:0]  next_row_pair;

  assign line_before = pixel_line_index - 13'd1;
  assign line_zero = (pixel_line_index == 13'd0);
  assign row_pair[0] = (line_before[12:3] != 10'd0) & ~line_before[3];
  assign row_pair[1] = line_before[3];
  assign next_row_pair[0] = (pixel_line_index[12:3] != 10'd0) & ~pixel_line_index[3];
  assign next_row_pair[1] = pixel_line_index[3];

  logic       line_zero_held;
  logic [2:0] line_phase;
  logic [1:0] row_pair_held;
  logic [1:0] next_row_pair_held;

  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      line_zero_held <= line_zero;
      line_phase <= line_before[2:0];
      row_pair_held <= row_pair;
      next_row_pair_held <= next_row_pair;
    end
  end

  // Word m is read on beat 8m - 7. Word 0 of the rows that the next line uses is read in the
  // gap, 22 clocks after the last beat left the input register. The pyramid writes the last
  // merged word of a line at most 18 clocks after that beat, and on a 32-pixel line this is
  // also word 0, so an earlier read could return the row before.
  localparam logic [4:0] GAP_READ_DELAY = 5'd18;

  logic       word_read;
  logic       gap_read;
  logic       valid_previous;
  logic [4:0] gap_count;
  logic [8:0] next_word;

  assign next_word = pixel_beat_index[11:3] + 9'd1;
  assign word_read = pixel_valid & ~line_zero & (pixel_beat_index[2:0] == 3'd0) & (pixel_beat_index[11:3] < last_column[9:1]);
  assign gap_read = (gap_count == 5'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_previous <= 1'b0;
      gap_count <= 5'd0;
      row_read_enable <= 4'd0;
    end else begin
      valid_previous <= pixel_valid;
      if (pixel_valid) begin
        gap_count <= 5'd0;
      end else if (valid_previous) begin
        gap_count <= GAP_READ_DELAY;
      end else if (gap_count != 5'd0) begin
        gap_count <= gap_count - 5'd1;
      end
      if (word_read) begin
        row_read_enable <= bank_mask(row_pair, next_word[0]);
      end else if (gap_read) begin
        row_read_enable <= bank_mask(next_row_pair_held, 1'b0);
      end else begin
        row_read_enable <= 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    row_read_address <= word_read ? next_word[8:1] : 8'd0;
  end

  // window luma, loaded on the first beat of a group
  logic [10:0] source_sample;
  logic        first_group;
  logic        clamped;
  logic        group_start;
  logic [43:0] window_source [2];
  logic [43:0] window_start [2];

  assign source_sample = {1'b0, pixel_beat_index[11:2]} + 11'(LEAD);
  assign first_group = (pixel_beat_index[11:2] == 10'd0);
  assign clamped = (source_sample > {1'b0, last_column});
  assign group_start = pixel_valid & ~line_zero & (pixel_beat_index[1:0] == 2'd0);

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      window_source[row] = coarse_sample(row_read_data, row_pair[row], source_sample[1], source_sample[0]);
      window_start[row] = coarse_sample(row_read_data, row_pair[row], 1'b0, 1'b0);
    end
  end

  logic        window_luma_clk;
  logic [11:0] window_luma [2][COLUMNS];
  logic        first_group_held;
  logic        clamped_held;
  logic [1:0]  source_held;

  clock_gate u_gate_window_luma (
    .clk         (clk),
    .enable      (group_start),
    .test_enable (scan_en),
    .gated_clk   (window_luma_clk)
  );

  always_ff @(posedge window_luma_clk) begin
    first_group_held <= first_group;
    clamped_held <= clamped;
    source_held <= source_sample[1:0];
    for (int row = 0; row < 2; row++) begin
      for (int entry = 0; entry < NEWEST; entry++) begin
        window_luma[row][entry] <= first_group ? window_start[row][43:32] : window_luma[row][entry + 1];
      end
      if (!clamped) begin
        window_luma[row][NEWEST] <= window_source[row][43:32];
      end
    end
  end

  // Window envelopes load four clocks after the luma, when the same group reaches the products.
  logic [4:1]  envelope_load;
  logic [31:0] envelope_source [2];
  logic [31:0] envelope_start [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      envelope_load <= 4'd0;
    end else begin
      envelope_load <= {envelope_load[3:1], group_start};
    end
  end

  if (LINE_PIXELS > 3840) begin : g_envelope_read
    always_comb begin
      for (int row = 0; row < 2; row++) begin
        envelope_source[row] = coarse_sample(row_read_data, row_pair_held[row], source_held[1], source_held[0])[31:0];
        envelope_start[row] = coarse_sample(row_read_data, row_pair_held[row], 1'b0, 1'b0)[31:0];
      end
    end
  end else begin : g_envelope_capture
    // A row in one SRAM is read every eight clocks, so the holder has moved on to the next word
    // by envelope_load[4]. The envelopes are taken at group_start with the luma and held.
    logic        source_clk;
    logic        start_clk;
    logic [31:0] captured_source [2];
    logic [31:0] captured_start [2];

    clock_gate u_gate_source (
      .clk         (clk),
      .enable      (group_start),
      .test_enable (scan_en),
      .gated_clk   (source_clk)
    );

    clock_gate u_gate_start (
      .clk         (clk),
      .enable      (group_start & first_group),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge source_clk) begin
      for (int row = 0; row < 2; row++) begin
        captured_source[row] <= window_source[row][31:0];
      end
    end

    always_ff @(posedge start_clk) begin
      for (int row = 0; row < 2; row++) begin
        captured_start[row] <= window_start[row][31:0];
      end
    end

    always_comb begin
      for (int row = 0; row < 2; row++) begin
        envelope_source[row] = captured_source[row];
        envelope_start[row] = captured_start[row];
      end
    end
  end

  logic        window_envelope_clk;
  logic [31:0] window_envelope [2][COLUMNS];

  clock_gate u_gate_window_envelope (
    .clk         (clk),
    .enable      (envelope_load[4]),
    .test_enable (scan_en),
    .gated_clk   (window_envelope_clk)
  );

  always_ff @(posedge window_envelope_clk) begin
    for (int row = 0; row < 2; row++) begin
      for (int entry = 0; entry < NEWEST; entry++) begin
        window_envelope[row][entry] <= first_group_held ? envelope_start[row] : window_envelope[row][entry + 1];
      end
      if (!clamped_held) begin
        window_envelope[row][NEWEST] <= envelope_source[row];
      end
    end
  end

  // stage 3, pixel luma and phase
  logic [11:0] luma [2];
  logic [1:0]  phase_3;
  logic [1:0]  phase_4;
  logic [1:0]  phase_5;

  always_ff @(posedge clk) begin
    luma[0] <= pixel_luma_even;
    luma[1] <= pixel_luma_odd;
    phase_3 <= pixel_beat_index[1:0];
    phase_4 <= phase_3;
    phase_5 <= phase_4;
  end

  // stages 4 to 8, one tap per pixel, row and window entry
  logic [11:0] difference [2][2][COLUMNS];
  logic [3:0]  similarity_select [2][2][COLUMNS];
  logic [7:0]  similarity [2][2][COLUMNS];
  logic [6:0]  spatial [2][2][COLUMNS];
  logic [13:0] weight [2][2][COLUMNS];
  logic [21:0] max_low [2][2][COLUMNS];
  logic [21:0] max_high [2][2][COLUMNS];
  logic [21:0] min_low [2][2][COLUMNS];
  logic [21:0] min_high [2][2][COLUMNS];

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      for (int row = 0; row < 2; row++) begin
        for (int entry = 0; entry < COLUMNS; entry++) begin
          logic [3:0]  vertical;
          logic [3:0]  horizontal;
          logic [31:0] envelope;

          difference[pixel][row][entry] <= distance(luma[pixel], window_luma[row][entry]);

          similarity_select[pixel][row][entry] <= similarity_index(difference[pixel][row][entry], sim_shift);

          vertical = (row == 0) ? 4'd8 - {1'b0, line_phase} : {1'b0, line_phase};
          horizontal = horizontal_weight(entry, {phase_5, pixel[0]});
          similarity[pixel][row][entry] <= sim_table[{similarity_select[pixel][row][entry], 3'b000} +: 8];
          spatial[pixel][row][entry] <= {3'd0, horizontal} * {3'd0, vertical};

          weight[pixel][row][entry] <= {7'd0, spatial[pixel][row][entry]} * {6'd0, similarity[pixel][row][entry]};

          envelope = window_envelope[row][entry];
          max_low[pixel][row][entry] <= {8'd0, weight[pixel][row][entry]} * {14'd0, envelope[7:0]};
          max_high[pixel][row][entry] <= {8'd0, weight[pixel][row][entry]} * {14'd0, envelope[15:8]};
          min_low[pixel][row][entry] <= {8'd0, weight[pixel][row][entry]} * {14'd0, envelope[23:16]};
          min_high[pixel][row][entry] <= {8'd0, weight[pixel][row][entry]} * {14'd0, envelope[31:24]};
        end
      end
    end
  end

  logic [13:0] weight_sum_8 [2];

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      logic [13:0] weight_total;

      weight_total = 14'd0;
      for (int row = 0; row < 2; row++) begin
        for (int entry = 0; entry < COLUMNS; entry++) begin
          weight_total = weight_total + weight[pixel][row][entry];
        end
      end
      weight_sum_8[pixel] <= weight_total;
    end
  end

  // Stage 9 sums the taps. The spatial weights add up to 64, so every sum of weight times
  // byte stays below 64 * 255 * 255 and fits 22 bits.
  logic [13:0] weight_sum_9 [2];
  logic [21:0] max_low_sum [2];
  logic [21:0] max_high_sum [2];
  logic [21:0] min_low_sum [2];
  logic [21:0] min_high_sum [2];

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      logic [21:0] max_low_total;
      logic [21:0] max_high_total;
      logic [21:0] min_low_total;
      logic [21:0] min_high_total;

      max_low_total = 22'd0;
      max_high_total = 22'd0;
      min_low_total = 22'd0;
      min_high_total = 22'd0;
      for (int row = 0; row < 2; row++) begin
        for (int entry = 0; entry < COLUMNS; entry++) begin
          max_low_total = max_low_total + max_low[pixel][row][entry];
          max_high_total = max_high_total + max_high[pixel][row][entry];
          min_low_total = min_low_total + min_low[pixel][row][entry];
          min_high_total = min_high_total + min_high[pixel][row][entry];
        end
      end

      weight_sum_9[pixel] <= weight_sum_8[pixel];
      max_low_sum[pixel] <= max_low_total;
      max_high_sum[pixel] <= max_high_total;
      min_low_sum[pixel] <= min_low_total;
      min_high_sum[pixel] <= min_high_total;
    end
  end

  // stage 10, line 0 gives zero sums
  logic [29:0] sum_max [2];
  logic [29:0] sum_min [2];
  logic [13:0] weight_sum [2];

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      if (line_zero_held) begin
        sum_max[pixel] <= 30'd0;
        sum_min[pixel] <= 30'd0;
        weight_sum[pixel] <= 14'd0;
      end else begin
        sum_max[pixel] <= {max_high_sum[pixel], 8'd0} + {8'd0, max_low_sum[pixel]};
        sum_min[pixel] <= {min_high_sum[pixel], 8'd0} + {8'd0, min_low_sum[pixel]};
        weight_sum[pixel] <= weight_sum_9[pixel];
      end
    end
  end

  assign sum_max_even = sum_max[0];
  assign sum_min_even = sum_min[0];
  assign weight_even = weight_sum[0];
  assign sum_max_odd = sum_max[1];
  assign sum_min_odd = sum_min[1];
  assign weight_odd = weight_sum[1];

endmodule
