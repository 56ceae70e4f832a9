// Working and shadow registers of the decays and the similarity weights.
// Each working register has its own clock gate, opened by a write to its address
// or by the working-register clear, and all shadows share one gate opened by the
// frame-start load.
module parameter_bank (
  input  logic          cfg_clk,
  input  logic          cfg_clear,
  input  logic          cfg_write,
  input  logic [7:0]    cfg_address,
  input  logic [31:0]   cfg_write_data,
  output logic [31:0]   cfg_read_data,

  input  logic          pix_clk,
  input  logic          scan_en,
  input  logic          shadow_load,

  output logic [3:0][7:0] decay_h,
  output logic [3:0][7:0] decay_v,
  output logic [3:0]      sim_shift,
  output logic [127:0]    sim_table
);

  localparam logic [7:0] DECAY_ADDRESS = 8'h04;
  localparam logic [7:0] SIM_SHIFT_ADDRESS = 8'h08;
  localparam logic [7:0] SIM_TABLE_ADDRESS = 8'h10;

  localparam logic [15:0] DECAY_RESET = 16'h1010;
  localparam logic [3:0]  SIM_SHIFT_RESET = 4'h4;
  localparam logic [31:0] SIM_TABLE_RESET = 32'hFFFF_FFFF;

  // decays, full resolution and L1 to L3
  logic [3:0][15:0] decay_working;
  logic [3:0]       decay_selected;

  for (genvar level = 0; level < 4; level++) begin : g_decay
    logic        working_clock;
    logic [15:0] level_working;

    assign decay_selected[level] = cfg_address == DECAY_ADDRESS + 8'(level);

    clock_gate u_working_gate (
      .clk         (cfg_clk),
      .enable      (cfg_clear | (cfg_write & decay_selected[level])),
      .test_enable (scan_en),
      .gated_clk   (working_clock)
    );

    always_ff @(posedge working_clock) begin
      level_working <= cfg_clear ? DECAY_RESET : cfg_write_data[15:0];
    end

    assign decay_working[level] = level_working;
  end

  // similarity shift
  logic       sim_shift_selected;
  logic       sim_shift_clock;
  logic [3:0] sim_shift_working;

  assign sim_shift_selected = cfg_address == SIM_SHIFT_ADDRESS;

  clock_gate u_sim_shift_gate (
    .clk         (cfg_clk),
    .enable      (cfg_clear | (cfg_write & sim_shift_selected)),
    .test_enable (scan_en),
    .gated_clk   (sim_shift_clock)
  );

  always_ff @(posedge sim_shift_clock) begin
    sim_shift_working <= cfg_clear ? SIM_SHIFT_RESET : cfg_write_data[3:0];
  end

  // similarity table, four entries a word
  logic [3:0][31:0] sim_table_working;
  logic [3:0]       sim_table_selected;

  for (genvar word = 0; word < 4; word++) begin : g_sim_table
    logic        working_clock;
    logic [31:0] word_working;

    assign sim_table_selected[word] = cfg_address == SIM_TABLE_ADDRESS + 8'(word);

    clock_gate u_working_gate (
      .clk         (cfg_clk),
      .enable      (cfg_clear | (cfg_write & sim_table_selected[word])),
      .test_enable (scan_en),
      .gated_clk   (working_clock)
    );

    always_ff @(posedge working_clock) begin
      word_working <= cfg_clear ? SIM_TABLE_RESET : cfg_write_data;
    end

    assign sim_table_working[word] = word_working;
  end

  // shadows
  logic             shadow_clock;
  logic [3:0][15:0] decay_shadow;
  logic [3:0]       sim_shift_shadow;
  logic [127:0]     sim_table_shadow;

  clock_gate u_shadow_gate (
    .clk         (pix_clk),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    decay_shadow <= decay_working;
    sim_shift_shadow <= sim_shift_working;
    sim_table_shadow <= sim_table_working;
  end

  for (genvar level = 0; level < 4; level++) begin : g_decay_out
    assign decay_h[level] = decay_shadow[level][7:0];
    assign decay_v[level] = decay_shadow[level][15:8];
  end

  assign sim_shift = sim_shift_shadow;
  assign sim_table = sim_table_shadow;

  // read back of the working copy
  always_comb begin
    cfg_read_data = '0;
    for (int level = 0; level < 4; level++) begin
      if (decay_selected[level]) begin
        cfg_read_data = {16'h0000, decay_working[level]};
      end
    end
    if (sim_shift_selected) begin
      cfg_read_data = {28'h0000000, sim_shift_working};
    end
    for (int word = 0; word < 4; word++) begin
      if (sim_table_selected[word]) begin
        cfg_read_data = sim_table_working[word];
      end
    end
  end

endmodule
