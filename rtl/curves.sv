// Curve lookup and gain products, stages 18 to 24.
// Each pixel's position reads the luma lift and compression curves, and the mean
// position of the beat reads the chroma curves. A lookup selects the two knots
// around the position and interpolates as (K0 (128 - f) + K1 f) >> 7, which
// equals K0 + (((K1 - K0) f) >> 7) exactly. The lift and compression values of
// each lookup are then multiplied into one gain.
module curves (
  input  logic             clk,
  input  logic             scan_en,

  input  logic             cfg_clk,
  input  logic             cfg_clear,
  input  logic             cfg_write,
  input  logic [7:0]       cfg_address,
  input  logic [11:0]      cfg_write_data,
  output logic [11:0]      cfg_read_data,

  input  logic             shadow_load,

  input  logic [1:0][11:0] position,

  output logic [1:0][13:0] gain_luma,
  output logic [13:0]      gain_chroma
);

  localparam int LUMA_LIFT = 0;
  localparam int LUMA_COMPRESS = 1;
  localparam int CHROMA_LIFT = 2;
  localparam int CHROMA_COMPRESS = 3;

  logic [3:0][32:0][11:0] knots;

  curve_bank u_curve_bank (
    .cfg_clk        (cfg_clk),
    .cfg_clear      (cfg_clear),
    .cfg_write      (cfg_write),
    .cfg_address    (cfg_address),
    .cfg_write_data (cfg_write_data),
    .cfg_read_data  (cfg_read_data),
    .pix_clk        (clk),
    .scan_en        (scan_en),
    .shadow_load    (shadow_load),
    .knots          (knots)
  );

  // Lookups 0 to 5 read the even pixel's luma curves, the odd pixel's, then the
  // chroma curves at the mean position.
  localparam int LOOKUPS = 6;
  localparam int CURVE_OF [LOOKUPS] = '{LUMA_LIFT, LUMA_COMPRESS, LUMA_LIFT, LUMA_COMPRESS, CHROMA_LIFT, CHROMA_COMPRESS};
  localparam int PLACE_OF [LOOKUPS] = '{0, 0, 1, 1, 2, 2};

  // stage 19: chroma position
  logic [11:0]      chroma_place;
  logic [2:0][11:0] place_19;

  assign chroma_place = 12'((13'(position[0]) + 13'(position[1])) >> 1);

  always_ff @(posedge clk) begin
    place_19[0] <= position[0];
    place_19[1] <= position[1];
    place_19[2] <= chroma_place;
  end

  // stage 20: knot select
  // Of the knots k and k + 1 one is even and one is odd, so each lookup selects
  // one even and one odd knot and swaps them when k is odd. This halves the muxes.
  logic [LOOKUPS-1:0][4:0]  segment;
  logic [LOOKUPS-1:0][11:0] even_knot;
  logic [LOOKUPS-1:0][11:0] odd_knot;

  logic [LOOKUPS-1:0][11:0] knot_low_20;
  logic [LOOKUPS-1:0][11:0] knot_high_20;
  logic [LOOKUPS-1:0][6:0]  fraction_20;

  always_comb begin
    for (int lookup = 0; lookup < LOOKUPS; lookup++) begin
      segment[lookup] = place_19[PLACE_OF[lookup]][11:7];
      even_knot[lookup] = knots[CURVE_OF[lookup]][{5'(segment[lookup][4:1]) + 5'(segment[lookup][0]), 1'b0}];
      odd_knot[lookup] = knots[CURVE_OF[lookup]][{segment[lookup][4:1], 1'b1}];
    end
  end

  always_ff @(posedge clk) begin
    for (int lookup = 0; lookup < LOOKUPS; lookup++) begin
      knot_low_20[lookup] <= segment[lookup][0] ? odd_knot[lookup] : even_knot[lookup];
      knot_high_20[lookup] <= segment[lookup][0] ? even_knot[lookup] : odd_knot[lookup];
      fraction_20[lookup] <= place_19[PLACE_OF[lookup]][6:0];
    end
  end

  // stage 21: weighted knots
  logic [LOOKUPS-1:0][19:0] weighted_low_21;
  logic [LOOKUPS-1:0][18:0] weighted_high_21;

  always_ff @(posedge clk) begin
    for (int lookup = 0; lookup < LOOKUPS; lookup++) begin
      weighted_low_21[lookup] <= knot_low_20[lookup] * 20'(8'd128 - 8'(fraction_20[lookup]));
      weighted_high_21[lookup] <= knot_high_20[lookup] * fraction_20[lookup];
    end
  end

  // stage 22: curve values
  logic [LOOKUPS-1:0][19:0] interpolated;
  logic [LOOKUPS-1:0][11:0] curve_22;

  always_comb begin
    for (int lookup = 0; lookup < LOOKUPS; lookup++) begin
      interpolated[lookup] = weighted_low_21[lookup] + 20'(weighted_high_21[lookup]);
    end
  end

  always_ff @(posedge clk) begin
    for (int lookup = 0; lookup < LOOKUPS; lookup++) begin
      curve_22[lookup] <= interpolated[lookup][18:7];
    end
  end

  // stages 23 and 24: lift times compression
  localparam int GAINS = 3;

  logic [GAINS-1:0][17:0] product_high_23;
  logic [GAINS-1:0][17:0] product_low_23;
  logic [GAINS-1:0][23:0] product;
  logic [GAINS-1:0][13:0] gain_24;

  always_ff @(posedge clk) begin
    for (int index = 0; index < GAINS; index++) begin
      product_high_23[index] <= curve_22[2 * index] * curve_22[2 * index + 1][11:6];
      product_low_23[index] <= curve_22[2 * index] * curve_22[2 * index + 1][5:0];
    end
  end

  always_comb begin
    for (int index = 0; index < GAINS; index++) begin
      product[index] = (24'(product_high_23[index]) << 6) + 24'(product_low_23[index]);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < GAINS; index++) begin
      gain_24[index] <= product[index][23:10];
    end
  end

  assign gain_luma[0] = gain_24[0];
  assign gain_luma[1] = gain_24[1];
  assign gain_chroma = gain_24[2];

endmodule
