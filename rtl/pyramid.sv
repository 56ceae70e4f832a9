// Coarse pyramid: L1 samples the envelopes at every eighth pixel of every eighth line, L2 and
// L3 take every fourth sample of the level below, and the merged row goes to the coarse store.
// A sample arrives every four clocks and a one-hot tick chain walks it through the vertical
// step, the horizontal step and the merge, each step loading its own gated register group.
// Every store access sits on a fixed tick of a sample, so the schedule follows env_beat_index
// and does not depend on the envelope unit's latency.
module pyramid #(
  parameter int LINE_PIXELS = 7680
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             env_valid,
  input  logic [11:0]      env_beat_index,
  input  logic [12:0]      env_line_index,
  input  logic [15:0]      env_max_even,
  input  logic [15:0]      env_min_even,
  input  logic [11:0]      env_luma_even,

  input  logic [7:0]       decay_h_l1,
  input  logic [7:0]       decay_v_l1,
  input  logic [7:0]       decay_h_l2,
  input  logic [7:0]       decay_v_l2,
  input  logic [7:0]       decay_h_l3,
  input  logic [7:0]       decay_v_l3,

  input  logic [3:0]       row_read_enable,
  input  logic [7:0]       row_read_address,
  output logic [3:0][87:0] row_read_data
);

  // Terms are 17 bits so that a decay below zero or above 65535 still compares correctly.
  function automatic logic [16:0] decay_down(input logic [15:0] value, input logic [7:0] decay);
    return {1'b0, value} - {9'd0, decay};
  endfunction

  function automatic logic [16:0] decay_up(input logic [15:0] value, input logic [7:0] decay);
    return {1'b0, value} + {9'd0, decay};
  endfunction

  function automatic logic [15:0] bound_max(input logic [15:0] value, input logic [16:0] term);
    return ($signed(term) > $signed({1'b0, value})) ? term[15:0] : value;
  endfunction

  function automatic logic [15:0] bound_min(input logic [15:0] value, input logic [16:0] term);
    return (term < {1'b0, value}) ? term[15:0] : value;
  endfunction

  function automatic logic [15:0] larger(input logic [15:0] a, input logic [15:0] b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [15:0] smaller(input logic [15:0] a, input logic [15:0] b);
    return (a < b) ? a : b;
  endfunction

  // sample decode and tick chain
  logic        sample_now;
  logic        first_line_now;
  logic [11:1] tick;

  assign sample_now = env_valid & (env_line_index[2:0] == 3'd0) & (env_beat_index[1:0] == 2'd0);
  assign first_line_now = (env_line_index == 13'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      tick <= '0;
    end else begin
      tick <= {tick[10:1], sample_now};
    end
  end

  // store ports
  logic [5:0]       bank_read_enable;
  logic [5:0][7:0]  bank_read_address;
  logic [5:0]       bank_write_enable;
  logic [5:0][7:0]  bank_write_address;
  logic [5:0][87:0] bank_write_data;
  logic [5:0][87:0] bank_read_data;

  logic        coarsest_read;
  logic [7:0]  coarsest_read_address;
  logic        coarsest_write;
  logic        coarsest_write_level3;
  logic [7:0]  coarsest_write_address;
  logic [63:0] coarsest_write_data;
  logic [63:0] coarsest_data;

  // sample registers, ticks 1 to 4
  logic        sample_clk;
  logic [15:0] sample_max;
  logic [15:0] sample_min;
  logic [11:0] sample_luma;
  logic [9:0]  sample_index;
  logic        sample_first;
  logic        first_row;
  logic        level2_row;
  logic        level3_row;
  logic        merged_pair;

  clock_gate u_gate_sample (
    .clk         (clk),
    .enable      (sample_now),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_max <= env_max_even;
    sample_min <= env_min_even;
    sample_luma <= env_luma_even;
    sample_index <= env_beat_index[11:2];
    sample_first <= (env_beat_index[11:2] == 10'd0);
    first_row <= first_line_now;
    level2_row <= (env_line_index[4:3] == 2'd0);
    level3_row <= (env_line_index[6:3] == 4'd0);
    merged_pair <= env_line_index[3];
  end

  // L1 previous row, decayed
  logic        l1_previous_clk;
  logic [16:0] l1_previous_max;
  logic [16:0] l1_previous_min;
  logic [63:0] l1_stored_word;
  logic [31:0] l1_stored;

  assign l1_stored_word = sample_index[1] ? bank_read_data[5][63:0] : bank_read_data[4][63:0];
  assign l1_stored = sample_index[0] ? l1_stored_word[63:32] : l1_stored_word[31:0];

  clock_gate u_gate_l1_previous (
    .clk         (clk),
    .enable      (tick[3] & ~first_row),
    .test_enable (scan_en),
    .gated_clk   (l1_previous_clk)
  );

  always_ff @(posedge l1_previous_clk) begin
    l1_previous_max <= decay_down(l1_stored[15:0], decay_v_l1);
    l1_previous_min <= decay_up(l1_stored[31:16], decay_v_l1);
  end

  // L3 previous row, decayed only on rows that form L3
  logic        level3_previous_clk;
  logic [16:0] level3_previous_max;
  logic [16:0] level3_previous_min;
  logic [31:0] level3_stored;
  logic [7:0]  level3_decay;

  assign level3_stored = sample_index[4] ? coarsest_data[63:32] : coarsest_data[31:0];
  assign level3_decay = level3_row ? decay_v_l3 : 8'd0;

  clock_gate u_gate_level3_previous (
    .clk         (clk),
    .enable      (tick[3] & (sample_index[3:0] == 4'd0) & ~first_row),
    .test_enable (scan_en),
    .gated_clk   (level3_previous_clk)
  );

  always_ff @(posedge level3_previous_clk) begin
    level3_previous_max <= decay_down(level3_stored[15:0], level3_decay);
    level3_previous_min <= decay_up(level3_stored[31:16], level3_decay);
  end

  // L1 vertical step and middle registers, ticks 5 to 8
  logic        middle_clk;
  logic [15:0] l1_vertical_max;
  logic [15:0] l1_vertical_min;
  logic [9:0]  middle_index;
  logic        middle_first;
  logic [11:0] middle_luma;

  clock_gate u_gate_middle (
    .clk         (clk),
    .enable      (tick[4]),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    l1_vertical_max <= first_row ? sample_max : bound_max(sample_max, l1_previous_max);
    l1_vertical_min <= first_row ? sample_min : bound_min(sample_min, l1_previous_min);
    middle_index <= sample_index;
    middle_first <= sample_first;
    middle_luma <= sample_luma;
  end

  // L2 previous row, decayed only on rows that form L2
  logic        level2_previous_clk;
  logic [16:0] level2_previous_max;
  logic [16:0] level2_previous_min;
  logic [31:0] level2_stored;
  logic [7:0]  level2_decay;

  assign level2_stored = sample_index[2] ? coarsest_data[63:32] : coarsest_data[31:0];
  assign level2_decay = level2_row ? decay_v_l2 : 8'd0;

  clock_gate u_gate_level2_previous (
    .clk         (clk),
    .enable      (tick[4] & (sample_index[1:0] == 2'd0) & ~first_row),
    .test_enable (scan_en),
    .gated_clk   (level2_previous_clk)
  );

  always_ff @(posedge level2_previous_clk) begin
    level2_previous_max <= decay_down(level2_stored[15:0], level2_decay);
    level2_previous_min <= decay_up(level2_stored[31:16], level2_decay);
  end

  // L1 horizontal step into the pair 2 word, one half a sample
  logic [1:0][31:0] l1_word;
  logic [16:0]      l1_horizontal_max;
  logic [16:0]      l1_horizontal_min;
  logic [31:0]      l1_latest;

  for (genvar half = 0; half < 2; half++) begin : g_l1_half
    logic half_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (tick[5] & (middle_index[0] == 1'(half))),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      if (middle_first) begin
        value <= {l1_vertical_min, l1_vertical_max};
      end else begin
        value <= {bound_min(l1_vertical_min, l1_horizontal_min), bound_max(l1_vertical_max, l1_horizontal_max)};
      end
    end

    assign l1_word[half] = value;
  end

  assign l1_latest = l1_word[middle_index[0]];

  logic l1_horizontal_clk;

  clock_gate u_gate_l1_horizontal (
    .clk         (clk),
    .enable      (tick[6]),
    .test_enable (scan_en),
    .gated_clk   (l1_horizontal_clk)
  );

  always_ff @(posedge l1_horizontal_clk) begin
    l1_horizontal_max <= decay_down(l1_latest[15:0], decay_h_l1);
    l1_horizontal_min <= decay_up(l1_latest[31:16], decay_h_l1);
  end

  // L2 vertical step on every fourth L1 sample
  logic        level2_vertical_clk;
  logic [15:0] level2_vertical_max;
  logic [15:0] level2_vertical_min;

  clock_gate u_gate_level2_vertical (
    .clk         (clk),
    .enable      (tick[6] & (middle_index[1:0] == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (level2_vertical_clk)
  );

  always_ff @(posedge level2_vertical_clk) begin
    level2_vertical_max <= first_row ? l1_word[0][15:0] : bound_max(l1_word[0][15:0], level2_previous_max);
    level2_vertical_min <= first_row ? l1_word[0][31:16] : bound_min(l1_word[0][31:16], level2_previous_min);
  end

  // L2 horizontal step into the coarsest word; rows that do not form L2 keep the stored value
  logic [1:0][31:0] level2_word;
  logic [16:0]      level2_horizontal_max;
  logic [16:0]      level2_horizontal_min;
  logic [31:0]      level2_latest;
  logic [6:0]       level2_word_index;
  logic             level2_pending;
  logic             level2_step;

  assign level2_step = tick[7] & (middle_index[1:0] == 2'd0);

  for (genvar half = 0; half < 2; half++) begin : g_level2_half
    logic half_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (level2_step & (middle_index[2] == 1'(half))),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      if (!level2_row) begin
        value <= {level2_previous_min[15:0], level2_previous_max[15:0]};
      end else if (middle_first) begin
        value <= {level2_vertical_min, level2_vertical_max};
      end else begin
        value <= {bound_min(level2_vertical_min, level2_horizontal_min), bound_max(level2_vertical_max, level2_horizontal_max)};
      end
    end

    assign level2_word[half] = value;
  end

  assign level2_latest = level2_word[middle_index[2]];

  always_ff @(posedge clk) begin
    if (level2_step) begin
      level2_word_index <= middle_index[9:3];
    end
  end

  logic level2_horizontal_clk;

  clock_gate u_gate_level2_horizontal (
    .clk         (clk),
    .enable      (tick[8] & (middle_index[1:0] == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (level2_horizontal_clk)
  );

  always_ff @(posedge level2_horizontal_clk) begin
    level2_horizontal_max <= decay_down(level2_latest[15:0], decay_h_l2);
    level2_horizontal_min <= decay_up(level2_latest[31:16], decay_h_l2);
  end

  // L3 vertical step on every sixteenth L1 sample
  logic        level3_vertical_clk;
  logic [15:0] level3_vertical_max;
  logic [15:0] level3_vertical_min;

  clock_gate u_gate_level3_vertical (
    .clk         (clk),
    .enable      (tick[8] & (middle_index[3:0] == 4'd0)),
    .test_enable (scan_en),
    .gated_clk   (level3_vertical_clk)
  );

  always_ff @(posedge level3_vertical_clk) begin
    level3_vertical_max <= first_row ? level2_word[0][15:0] : bound_max(level2_word[0][15:0], level3_previous_max);
    level3_vertical_min <= first_row ? level2_word[0][31:16] : bound_min(level2_word[0][31:16], level3_previous_min);
  end

  // late registers, ticks 9 to 12
  logic        late_clk;
  logic [9:0]  late_index;
  logic        late_first;
  logic [11:0] late_luma;

  clock_gate u_gate_late (
    .clk         (clk),
    .enable      (tick[8]),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge late_clk) begin
    late_index <= middle_index;
    late_first <= middle_first;
    late_luma <= middle_luma;
  end

  // L3 horizontal step; rows that do not form L3 keep the stored value
  logic [1:0][31:0] level3_word;
  logic [16:0]      level3_horizontal_max;
  logic [16:0]      level3_horizontal_min;
  logic [31:0]      level3_latest;
  logic [4:0]       level3_word_index;
  logic             level3_pending;
  logic             level3_step;

  assign level3_step = tick[9] & (late_index[3:0] == 4'd0);

  for (genvar half = 0; half < 2; half++) begin : g_level3_half
    logic half_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (level3_step & (late_index[4] == 1'(half))),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      if (!level3_row) begin
        value <= {level3_previous_min[15:0], level3_previous_max[15:0]};
      end else if (late_first) begin
        value <= {level3_vertical_min, level3_vertical_max};
      end else begin
        value <= {bound_min(level3_vertical_min, level3_horizontal_min), bound_max(level3_vertical_max, level3_horizontal_max)};
      end
    end

    assign level3_word[half] = value;
  end

  assign level3_latest = level3_word[late_index[4]];

  always_ff @(posedge clk) begin
    if (level3_step) begin
      level3_word_index <= late_index[9:5];
    end
  end

  logic level3_horizontal_clk;

  clock_gate u_gate_level3_horizontal (
    .clk         (clk),
    .enable      (tick[10] & (late_index[3:0] == 4'd0)),
    .test_enable (scan_en),
    .gated_clk   (level3_horizontal_clk)
  );

  always_ff @(posedge level3_horizontal_clk) begin
    level3_horizontal_max <= decay_down(level3_latest[15:0], decay_h_l3);
    level3_horizontal_min <= decay_up(level3_latest[31:16], decay_h_l3);
  end

  // merge, L1 with L2 at tick 9, then with L3 into the merged word at tick 10
  logic        merge_clk;
  logic [15:0] merge_max;
  logic [15:0] merge_min;
  logic [31:0] l1_merged;
  logic [31:0] level2_merged;

  assign l1_merged = l1_word[late_index[0]];
  assign level2_merged = level2_word[late_index[2]];

  clock_gate u_gate_merge (
    .clk         (clk),
    .enable      (tick[9]),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_max <= larger(l1_merged[15:0], level2_merged[15:0]);
    merge_min <= smaller(l1_merged[31:16], level2_merged[31:16]);
  end

  logic [1:0][43:0] merged_word;

  for (genvar half = 0; half < 2; half++) begin : g_merged_half
    logic half_clk;
    logic [43:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (tick[10] & (late_index[0] == 1'(half))),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      value <= {late_luma, smaller(merge_min, level3_latest[31:16]), larger(merge_max, level3_latest[15:0])};
    end

    assign merged_word[half] = value;
  end

  // store requests
  logic [1:0] l1_read;
  logic [7:0] l1_read_address;
  logic [1:0] l1_write;
  logic [3:0] merged_write;
  logic       level3_read;
  logic       level2_read;
  logic       level2_store;
  logic       level3_store;
  logic       line_end;
  logic       line_end_delayed;
  logic       level2_flush;
  logic       level3_flush;

  assign level3_read = sample_now & (env_beat_index[5:2] == 4'd0) & ~first_line_now;
  assign level2_read = tick[1] & (sample_index[2:0] == 3'd0) & ~first_row;
  assign level2_store = tick[8] & (middle_index[2:0] == 3'b100) & level2_row;
  assign level3_store = tick[10] & (late_index[4:0] == 5'b10000) & level3_row;

  // A line ends when no sample follows four clocks after the last one. The flush writes
  // the coarsest word that holds only an even sample.
  assign line_end = tick[4] & ~sample_now;
  assign level2_flush = line_end & level2_row & level2_pending;
  assign level3_flush = line_end_delayed & level3_row & level3_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      l1_read <= '0;
      l1_write <= '0;
      merged_write <= '0;
      coarsest_read <= 1'b0;
      coarsest_write <= 1'b0;
      line_end_delayed <= 1'b0;
      level2_pending <= 1'b0;
      level3_pending <= 1'b0;
    end else begin
      l1_read[0] <= sample_now & ~env_beat_index[2] & ~env_beat_index[3] & ~first_line_now;
      l1_read[1] <= sample_now & ~env_beat_index[2] & env_beat_index[3] & ~first_line_now;
      l1_write[0] <= tick[5] & middle_index[0] & ~middle_index[1];
      l1_write[1] <= tick[5] & middle_index[0] & middle_index[1];
      for (int bank = 0; bank < 4; bank++) begin
        merged_write[bank] <= tick[11] & late_index[0] & ({merged_pair, late_index[1]} == 2'(bank));
      end
      coarsest_read <= level3_read | level2_read;
      coarsest_write <= level2_store | level3_store | level2_flush | level3_flush;
      line_end_delayed <= line_end;
      if (level2_step) begin
        level2_pending <= ~middle_index[2];
      end
      if (level3_step) begin
        level3_pending <= ~late_index[4];
      end
    end
  end

  always_ff @(posedge clk) begin
    l1_read_address <= env_beat_index[11:4];
    coarsest_read_address <= level3_read ? {3'b100, env_beat_index[11:7]} : {1'b0, sample_index[9:3]};
    coarsest_write_level3 <= level3_store | level3_flush;
    coarsest_write_address <= (level3_store | level3_flush) ? {3'b100, level3_word_index} : {1'b0, level2_word_index};
  end

  // coarse store
  assign bank_read_enable = {l1_read, row_read_enable};
  assign bank_read_address = {l1_read_address, l1_read_address, {4{row_read_address}}};
  assign bank_write_enable = {l1_write, merged_write};
  assign bank_write_address = {middle_index[9:2], middle_index[9:2], {4{late_index[9:2]}}};
  assign bank_write_data = {{2{24'd0, l1_word}}, {4{merged_word}}};
  assign row_read_data = bank_read_data[3:0];

  coarse_store #(
    .LINE_PIXELS (LINE_PIXELS)
  ) u_coarse_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_data     (bank_read_data)
  );

  // coarsest store
  assign coarsest_write_data = coarsest_write_level3 ? level3_word : level2_word;

  coarsest_store u_coarsest_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (coarsest_read),
    .read_address  (coarsest_read_address),
    .write_enable  (coarsest_write),
    .write_address (coarsest_write_address),
    .write_data    (coarsest_write_data),
    .read_data     (coarsest_data)
  );

endmodule
