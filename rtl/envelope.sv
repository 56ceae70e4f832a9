// Full-resolution max and min envelopes, two pixels a clock, seven clocks
// after stage 1. Each beat reads the previous line's envelopes from the line
// store, which returns them at stage 5, and the two envelope loops finish at
// stage 8, where the line store also takes them back for the next line. The
// min envelope is the max envelope of complemented values, so both loops are
// one module.
module envelope #(
  parameter int LINE_PIXELS = 7680
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [11:0] beat_index,
  input  logic [12:0] line_index,
  input  logic [11:0] luma_even,
  input  logic [11:0] luma_odd,
  input  logic [7:0]  decay_h,
  input  logic [7:0]  decay_v,
  output logic        env_valid,
  output logic [11:0] env_beat_index,
  output logic [12:0] env_line_index,
  output logic [15:0] env_max_even,
  output logic [15:0] env_min_even,
  output logic [15:0] env_max_odd,
  output logic [15:0] env_min_odd,
  output logic [11:0] env_luma_even
);

  // beat pipeline, stages 2 to 8
  logic [8:2]  valid_stage;
  logic [11:0] beat_stage [2:8];
  logic [12:0] line_stage [2:8];
  logic [11:0] luma_even_stage [2:8];
  logic [11:0] luma_odd_stage [2:5];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[7:2], beat_valid};
    end
  end

  always_ff @(posedge clk) begin
    beat_stage[2] <= beat_index;
    line_stage[2] <= line_index;
    luma_even_stage[2] <= luma_even;
    luma_odd_stage[2] <= luma_odd;
    for (int stage = 3; stage <= 8; stage++) begin
      beat_stage[stage] <= beat_stage[stage - 1];
      line_stage[stage] <= line_stage[stage - 1];
      luma_even_stage[stage] <= luma_even_stage[stage - 1];
    end
    for (int stage = 3; stage <= 5; stage++) begin
      luma_odd_stage[stage] <= luma_odd_stage[stage - 1];
    end
  end

  // restart terms
  logic first_line;
  logic restart;

  always_ff @(posedge clk) begin
    first_line <= line_stage[4] == '0;
    restart <= beat_stage[6] == '0;
  end

  // line store
  logic        read_enable;
  logic [63:0] previous_pair;
  logic [63:0] write_pair;

  assign read_enable = beat_valid & ~beat_index[0] & (line_index != '0);

  line_store #(
    .LINE_PIXELS (LINE_PIXELS)
  ) u_line_store (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .read_enable       (read_enable),
    .read_word         (beat_index[11:1]),
    .select_beat_index (beat_stage[3][3:0]),
    .previous_pair     (previous_pair),
    .write_valid       (valid_stage[8]),
    .write_beat_index  (beat_stage[8]),
    .write_pair        (write_pair)
  );

  // envelope loops
  logic [8:0]  decay_sum;
  logic [15:0] early_sample_even;
  logic [15:0] early_sample_odd;
  logic [15:0] sample_even;
  logic [15:0] sample_odd;
  logic [15:0] min_even_complement;
  logic [15:0] min_odd_complement;

  // The decays hold still through a frame, so dh + dv is registered once and stage 6 subtracts one term, not two.
  always_ff @(posedge clk) begin
    decay_sum <= {1'b0, decay_h} + {1'b0, decay_v};
  end

  assign early_sample_even = {luma_even_stage[4], 4'h0};
  assign early_sample_odd = {luma_odd_stage[4], 4'h0};
  assign sample_even = {luma_even_stage[5], 4'h0};
  assign sample_odd = {luma_odd_stage[5], 4'h0};

  envelope_loop u_max_loop (
    .clk               (clk),
    .decay_h           (decay_h),
    .decay_v           (decay_v),
    .decay_sum         (decay_sum),
    .early_sample_even (early_sample_even),
    .early_sample_odd  (early_sample_odd),
    .sample_even       (sample_even),
    .sample_odd        (sample_odd),
    .previous_even     (previous_pair[15:0]),
    .previous_odd      (previous_pair[47:32]),
    .first_line        (first_line),
    .restart           (restart),
    .envelope_even     (env_max_even),
    .envelope_odd      (env_max_odd)
  );

  envelope_loop u_min_loop (
    .clk               (clk),
    .decay_h           (decay_h),
    .decay_v           (decay_v),
    .decay_sum         (decay_sum),
    .early_sample_even (~early_sample_even),
    .early_sample_odd  (~early_sample_odd),
    .sample_even       (~sample_even),
    .sample_odd        (~sample_odd),
    .previous_even     (~previous_pair[31:16]),
    .previous_odd      (~previous_pair[63:48]),
    .first_line        (first_line),
    .restart           (restart),
    .envelope_even     (min_even_complement),
    .envelope_odd      (min_odd_complement)
  );

  assign env_min_even = ~min_even_complement;
  assign env_min_odd = ~min_odd_complement;

  assign write_pair = {env_min_odd, env_max_odd, env_min_even, env_max_even};

  assign env_valid = valid_stage[8];
  assign env_beat_index = beat_stage[8];
  assign env_line_index = line_stage[8];
  assign env_luma_even = luma_even_stage[8];

endmodule
