// Working and shadow registers of the four curves, 33 knots each.
// Every working knot has its own clock gate, opened by a write to its address or
// by the working-register clear. The shadows of a curve share one gate, opened
// by the frame-start load.
module curve_bank (
  input  logic                   cfg_clk,
  input  logic                   cfg_clear,
  input  logic                   cfg_write,
  input  logic [7:0]             cfg_address,
  input  logic [11:0]            cfg_write_data,
  output logic [11:0]            cfg_read_data,

  input  logic                   pix_clk,
  input  logic                   scan_en,
  input  logic                   shadow_load,

  output logic [3:0][32:0][11:0] knots
);

  localparam int CURVES = 4;
  localparam int KNOTS = 33;
  localparam int FIRST_ADDRESS = 'h40;
  localparam int CURVE_STRIDE = 'h28;
  localparam logic [11:0] UNITY = 12'h400;

  logic [KNOTS-1:0][11:0] working [CURVES];
  logic [KNOTS-1:0]       selected [CURVES];

  for (genvar curve = 0; curve < CURVES; curve++) begin : g_curve

    for (genvar knot = 0; knot < KNOTS; knot++) begin : g_knot
      logic        working_clock;
      logic [11:0] knot_working;

      assign selected[curve][knot] = cfg_address == 8'(FIRST_ADDRESS + curve * CURVE_STRIDE + knot);

      clock_gate u_working_gate (
        .clk         (cfg_clk),
        .enable      (cfg_clear | (cfg_write & selected[curve][knot])),
        .test_enable (scan_en),
        .gated_clk   (working_clock)
      );

      always_ff @(posedge working_clock) begin
        knot_working <= cfg_clear ? UNITY : cfg_write_data;
      end

      assign working[curve][knot] = knot_working;
    end

    logic                   shadow_clock;
    logic [KNOTS-1:0][11:0] curve_shadow;

    clock_gate u_shadow_gate (
      .clk         (pix_clk),
      .enable      (shadow_load),
      .test_enable (scan_en),
      .gated_clk   (shadow_clock)
    );

    always_ff @(posedge shadow_clock) begin
      curve_shadow <= working[curve];
    end

    assign knots[curve] = curve_shadow;
  end

  // read back of the working copy
  always_comb begin
    cfg_read_data = '0;
    for (int curve = 0; curve < CURVES; curve++) begin
      for (int knot = 0; knot < KNOTS; knot++) begin
        if (selected[curve][knot]) begin
          cfg_read_data = cfg_read_data | working[curve][knot];
        end
      end
    end
  end

endmodule
