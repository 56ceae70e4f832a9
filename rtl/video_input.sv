// Input register, west to east transit and raster tracking, stages 0 to 2.
// Beats are dropped until the first tuser after reset. Each accepted beat gets
// its beat number in the line and its line number in the frame, and the first
// line's length sets the frame geometry. A beat, or an idle clock inside a
// line, that breaks a raster rule raises at most one error event a line.
module video_input
  import millpond_pkg::BEAT_INDEX_BITS, millpond_pkg::LINE_INDEX_BITS;
#(
  parameter int LINE_PIXELS = 7680
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        s_axis_tvalid,
  input  logic [47:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic        frame_start,
  output logic        raster_error,

  output logic        beat_valid,
  output logic [BEAT_INDEX_BITS-1:0] beat_index,
  output logic [LINE_INDEX_BITS-1:0] line_index,
  output logic [11:0] luma_even,
  output logic [11:0] luma_odd,

  output logic        pixel_valid,
  output logic        pixel_user,
  output logic        pixel_last,
  output logic [BEAT_INDEX_BITS-1:0] pixel_beat_index,
  output logic [LINE_INDEX_BITS-1:0] pixel_line_index,
  output logic [47:0] pixel_data,
  output logic [9:0]  last_column
);

  localparam int MIN_IDLE_CLOCKS = 32;
  localparam logic [11:0] MAX_LINE_BEATS = 12'(LINE_PIXELS / 2);

  // input register, stage 0
  logic        input_valid;
  logic        input_user;
  logic        input_last;
  logic [47:0] input_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= s_axis_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    input_user <= s_axis_tuser;
    input_last <= s_axis_tlast;
    input_data <= s_axis_tdata;
  end

  // The shadows load at the edge on which this beat leaves the input register.
  assign frame_start = input_valid & input_user;

  // frame and line tracking
  logic        accepted;
  logic        in_line;
  logic [11:0] beat_count;
  logic [12:0] line_count;
  logic [11:0] frame_last_beat;
  logic [5:0]  idle_count;
  logic        line_error_sent;

  logic        take;
  logic        line_start;
  logic [11:0] current_beat;
  logic [12:0] current_line;

  assign take = input_valid & (accepted | input_user);
  assign line_start = take & (~in_line | input_user);

  always_comb begin
    current_beat = beat_count;
    current_line = line_count;
    if (line_start) begin
      current_beat = '0;
      current_line = line_count + 13'd1;
    end
    if (input_user) begin
      current_line = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= 1'b0;
      in_line <= 1'b0;
      beat_count <= '0;
      line_count <= '0;
      frame_last_beat <= '0;
    end else if (take) begin
      accepted <= 1'b1;
      in_line <= ~input_last;
      beat_count <= current_beat + 12'd1;
      line_count <= current_line;
      if (input_last && current_line == '0) begin
        frame_last_beat <= current_beat;
      end
    end
  end

  // idle clocks since the last beat of a line, saturating at the minimum gap
  always_ff @(posedge clk) begin
    if (reset) begin
      idle_count <= 6'(MIN_IDLE_CLOCKS);
    end else if (take && input_last) begin
      idle_count <= '0;
    end else if (!take && !in_line && idle_count != 6'(MIN_IDLE_CLOCKS)) begin
      idle_count <= idle_count + 6'd1;
    end
  end

  // raster rules
  logic short_gap;
  logic gap_in_line;
  logic misplaced_user;
  logic too_long;
  logic bad_length;
  logic rule_broken;
  logic error_event;

  assign short_gap = line_start & (idle_count != 6'(MIN_IDLE_CLOCKS));
  assign gap_in_line = in_line & ~input_valid;
  assign misplaced_user = take & input_user & in_line;
  assign too_long = take & (current_beat >= MAX_LINE_BEATS);
  assign bad_length = take & input_last & ((current_beat[3:0] != 4'hF) | ((current_line != '0) & (current_beat != frame_last_beat)));
  assign rule_broken = short_gap | gap_in_line | misplaced_user | too_long | bad_length;
  assign error_event = rule_broken & (line_start | ~line_error_sent);

  always_ff @(posedge clk) begin
    if (reset) begin
      line_error_sent <= 1'b0;
      raster_error <= 1'b0;
    end else begin
      if (line_start) begin
        line_error_sent <= rule_broken;
      end else if (rule_broken) begin
        line_error_sent <= 1'b1;
      end
      raster_error <= error_event;
    end
  end

  // transit register, stage 1
  logic        transit_user;
  logic        transit_last;
  logic [23:0] transit_chroma;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    beat_index <= current_beat;
    line_index <= current_line;
    luma_even <= input_data[11:0];
    luma_odd <= input_data[23:12];
    transit_user <= input_user;
    transit_last <= input_last;
    transit_chroma <= input_data[47:24];
  end

  // stage 2
  always_ff @(posedge clk) begin
    if (reset) begin
      pixel_valid <= 1'b0;
      pixel_user <= 1'b0;
      pixel_last <= 1'b0;
    end else begin
      pixel_valid <= beat_valid;
      pixel_user <= beat_valid & transit_user;
      pixel_last <= beat_valid & transit_last;
    end
  end

  always_ff @(posedge clk) begin
    pixel_beat_index <= beat_index;
    pixel_line_index <= line_index;
    pixel_data <= {transit_chroma, luma_odd, luma_even};
    last_column <= frame_last_beat[11:2];
  end

endmodule
