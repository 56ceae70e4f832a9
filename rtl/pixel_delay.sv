// Pixel data and sideband from stage 2 to stage 27, with taps for the position and gain units
module pixel_delay (
  input  logic        clk,
  input  logic        reset,

  input  logic        pixel_valid,
  input  logic        pixel_user,
  input  logic        pixel_last,
  input  logic [47:0] pixel_data,

  output logic [23:0] luma_stage10,
  output logic [23:0] luma_stage17,
  output logic [47:0] data_stage24,
  output logic [47:0] data_stage27,
  output logic        valid_stage27,
  output logic        user_stage27,
  output logic        last_stage27
);

  localparam int FIRST = 3;
  localparam int LAST = millpond_pkg::PIXEL_LATENCY - 1;

  logic [47:0]      data_stage [FIRST:LAST];
  logic [LAST:FIRST] valid_stage;
  logic [LAST:FIRST] user_stage;
  logic [LAST:FIRST] last_stage;

  always_ff @(posedge clk) begin
    data_stage[FIRST] <= pixel_data;
    for (int stage = FIRST + 1; stage <= LAST; stage++) begin
      data_stage[stage] <= data_stage[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
      user_stage <= '0;
      last_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LAST-1:FIRST], pixel_valid};
      user_stage <= {user_stage[LAST-1:FIRST], pixel_user};
      last_stage <= {last_stage[LAST-1:FIRST], pixel_last};
    end
  end

  assign luma_stage10 = data_stage[10][23:0];
  assign luma_stage17 = data_stage[17][23:0];
  assign data_stage24 = data_stage[24];
  assign data_stage27 = data_stage[27];
  assign valid_stage27 = valid_stage[LAST];
  assign user_stage27 = user_stage[LAST];
  assign last_stage27 = last_stage[LAST];

endmodule
