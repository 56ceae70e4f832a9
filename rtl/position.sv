// Position of each pixel of a beat between its coarse envelopes, stages 10 to 18.
// The denominator D = Smax - Smin is normalized in its first stage, and its
// reciprocal comes from a 64-entry seed and one Newton step, while the numerator
// N = 16 Y W - Smin is formed beside it. Flat areas and numerators outside 0 to D
// are selected in the last stage in place of the ratio. Each product is split in
// two halves that are added in the following stage.
module position
  import millpond_pkg::SUM_BITS, millpond_pkg::WEIGHT_BITS, millpond_pkg::LUMA_BITS;
(
  input  logic                        clk,

  input  logic [1:0][SUM_BITS-1:0]    sum_max,
  input  logic [1:0][SUM_BITS-1:0]    sum_min,
  input  logic [1:0][WEIGHT_BITS-1:0] weight,
  input  logic [1:0][LUMA_BITS-1:0]   luma,
  input  logic [1:0][LUMA_BITS-1:0]   luma_late,

  output logic [1:0][LUMA_BITS-1:0]   pixel_position
);

  // reciprocal seeds, floor(2^19 / (129 + 2 i))
  typedef logic [11:0] seed_table_t [64];

  function automatic seed_table_t seed_values();
    seed_table_t table_values;
    for (int index = 0; index < 64; index++) begin
      table_values[index] = 12'((1 << 19) / (129 + 2 * index));
    end
    return table_values;
  endfunction

  localparam seed_table_t SEED = seed_values();

  // stage 11: denominator normalized, luma times weight in halves
  logic [1:0][29:0] difference;
  logic [1:0][4:0]  leading_zeros;

  logic [1:0][29:0] normalized_11;
  logic [1:0][4:0]  shift_11;
  logic [1:0]       flat_11;
  logic [1:0][18:0] luma_weight_high_11;
  logic [1:0][18:0] luma_weight_low_11;
  logic [1:0][29:0] sum_max_11;
  logic [1:0][29:0] sum_min_11;

  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      difference[pixel] = sum_max[pixel] - sum_min[pixel];
      leading_zeros[pixel] = 5'd29;
      for (int bit_index = 0; bit_index < 30; bit_index++) begin
        if (difference[pixel][bit_index]) begin
          leading_zeros[pixel] = 5'(29 - bit_index);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      normalized_11[pixel] <= difference[pixel] << leading_zeros[pixel];
      shift_11[pixel] <= leading_zeros[pixel];
      flat_11[pixel] <= difference[pixel] == '0;
      luma_weight_high_11[pixel] <= luma[pixel] * weight[pixel][13:7];
      luma_weight_low_11[pixel] <= luma[pixel] * weight[pixel][6:0];
      sum_max_11[pixel] <= sum_max[pixel];
      sum_min_11[pixel] <= sum_min[pixel];
    end
  end

  // stage 12: seed, luma times weight
  logic [1:0][11:0] seed_12;
  logic [1:0][15:0] divisor_12;
  logic [1:0][4:0]  shift_12;
  logic [1:0]       flat_12;
  logic [1:0][25:0] luma_weight_12;
  logic [1:0][29:0] sum_max_12;
  logic [1:0][29:0] sum_min_12;

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      seed_12[pixel] <= SEED[normalized_11[pixel][28:23]];
      divisor_12[pixel] <= normalized_11[pixel][29:14];
      shift_12[pixel] <= shift_11[pixel];
      flat_12[pixel] <= flat_11[pixel];
      luma_weight_12[pixel] <= (26'(luma_weight_high_11[pixel]) << 7) + 26'(luma_weight_low_11[pixel]);
      sum_max_12[pixel] <= sum_max_11[pixel];
      sum_min_12[pixel] <= sum_min_11[pixel];
    end
  end

  // stage 13: Newton product in halves, numerator and its clamps
  logic [1:0][29:0] scaled_luma;

  logic [1:0][21:0] error_high_13;
  logic [1:0][21:0] error_low_13;
  logic [1:0][11:0] seed_13;
  logic [1:0][29:0] numerator_13;
  logic [1:0][4:0]  shift_13;
  logic [1:0]       flat_13;
  logic [1:0]       below_13;
  logic [1:0]       above_13;

  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      scaled_luma[pixel] = {luma_weight_12[pixel], 4'b0000};
    end
  end

  // N <= 0 and N >= D reduce to 16 Y W <= Smin and 16 Y W >= Smax.
  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      error_high_13[pixel] <= divisor_12[pixel] * seed_12[pixel][11:6];
      error_low_13[pixel] <= divisor_12[pixel] * seed_12[pixel][5:0];
      seed_13[pixel] <= seed_12[pixel];
      numerator_13[pixel] <= scaled_luma[pixel] - sum_min_12[pixel];
      shift_13[pixel] <= shift_12[pixel];
      flat_13[pixel] <= flat_12[pixel];
      below_13[pixel] <= scaled_luma[pixel] <= sum_min_12[pixel];
      above_13[pixel] <= scaled_luma[pixel] >= sum_max_12[pixel];
    end
  end

  // stage 14: correction term, numerator normalized
  logic [1:0][27:0] error_term;
  logic [1:0][28:0] correction;
  logic [1:0][29:0] numerator_shifted;

  logic [1:0][15:0] correction_14;
  logic [1:0][11:0] seed_14;
  logic [1:0][15:0] numerator_14;
  logic [1:0]       flat_14;
  logic [1:0]       below_14;
  logic [1:0]       above_14;

  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      error_term[pixel] = (28'(error_high_13[pixel]) << 6) + 28'(error_low_13[pixel]);
      correction[pixel] = 29'h1000_0000 - 29'(error_term[pixel]);
      numerator_shifted[pixel] = numerator_13[pixel] << shift_13[pixel];
    end
  end

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      correction_14[pixel] <= correction[pixel][27:12];
      seed_14[pixel] <= seed_13[pixel];
      numerator_14[pixel] <= numerator_shifted[pixel][29:14];
      flat_14[pixel] <= flat_13[pixel];
      below_14[pixel] <= below_13[pixel];
      above_14[pixel] <= above_13[pixel];
    end
  end

  // stages 15 and 16: refined reciprocal
  logic [1:0][19:0] reciprocal_high_15;
  logic [1:0][19:0] reciprocal_low_15;
  logic [1:0][15:0] numerator_15;
  logic [1:0]       flat_15;
  logic [1:0]       below_15;
  logic [1:0]       above_15;

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      reciprocal_high_15[pixel] <= seed_14[pixel] * correction_14[pixel][15:8];
      reciprocal_low_15[pixel] <= seed_14[pixel] * correction_14[pixel][7:0];
      numerator_15[pixel] <= numerator_14[pixel];
      flat_15[pixel] <= flat_14[pixel];
      below_15[pixel] <= below_14[pixel];
      above_15[pixel] <= above_14[pixel];
    end
  end

  logic [1:0][27:0] reciprocal_full;

  logic [1:0][16:0] reciprocal_16;
  logic [1:0][15:0] numerator_16;
  logic [1:0]       flat_16;
  logic [1:0]       below_16;
  logic [1:0]       above_16;

  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      reciprocal_full[pixel] = (28'(reciprocal_high_15[pixel]) << 8) + 28'(reciprocal_low_15[pixel]);
    end
  end

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      reciprocal_16[pixel] <= reciprocal_full[pixel][27:11];
      numerator_16[pixel] <= numerator_15[pixel];
      flat_16[pixel] <= flat_15[pixel];
      below_16[pixel] <= below_15[pixel];
      above_16[pixel] <= above_15[pixel];
    end
  end

  // stages 17 and 18: ratio, clamps and selection
  logic [1:0][24:0] ratio_high_17;
  logic [1:0][23:0] ratio_low_17;
  logic [1:0]       flat_17;
  logic [1:0]       below_17;
  logic [1:0]       above_17;

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      ratio_high_17[pixel] <= numerator_16[pixel] * reciprocal_16[pixel][16:8];
      ratio_low_17[pixel] <= numerator_16[pixel] * reciprocal_16[pixel][7:0];
      flat_17[pixel] <= flat_16[pixel];
      below_17[pixel] <= below_16[pixel];
      above_17[pixel] <= above_16[pixel];
    end
  end

  logic [1:0][32:0] ratio_full;
  logic [1:0][11:0] ratio;

  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      ratio_full[pixel] = (33'(ratio_high_17[pixel]) << 8) + 33'(ratio_low_17[pixel]);
      ratio[pixel] = ratio_full[pixel][32:31] != 2'b00 ? 12'hFFF : ratio_full[pixel][30:19];
    end
  end

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      if (flat_17[pixel]) begin
        pixel_position[pixel] <= luma_late[pixel];
      end else if (below_17[pixel]) begin
        pixel_position[pixel] <= '0;
      end else if (above_17[pixel]) begin
        pixel_position[pixel] <= 12'hFFF;
      end else begin
        pixel_position[pixel] <= ratio[pixel];
      end
    end
  end

endmodule
