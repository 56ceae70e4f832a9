// MILLPOND-SHR shadow and highlight recovery, top level
module millpond_shr #(
  parameter int          COARSE_TAPS = millpond_pkg::COARSE_TAPS_PLANNED,
  parameter int          LINE_PIXELS = 7680,
  parameter logic [31:0] BLOCK_ID = 32'h4D50_5348
) (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        s_axis_tvalid,
  input  logic [47:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic        m_axis_tvalid,
  output logic [47:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // Only the base's stores and the 4K derivative's are laid out and verified.
  if (LINE_PIXELS != 7680 && LINE_PIXELS != 3840) begin : g_line_pixels_check
    $error("millpond_shr: LINE_PIXELS is %0d, not 7680 or 3840", LINE_PIXELS);
  end

  // With one SRAM a coarse row, 2 taps would read a word after its holder has moved on.
  if (LINE_PIXELS == 3840 && COARSE_TAPS == 2) begin : g_taps_check
    $error("millpond_shr: 2 coarse taps need lines of 7680 pixels");
  end

  // Chains are stitched after placement.
  assign scan_out = '0;

  // resets
  logic pix_reset;
  logic cfg_reset;
  logic cfg_reset_pix;

  reset_sync u_pix_reset_sync (
    .clk         (pix_clk),
    .reset_n_pin (pix_rst_n),
    .scan_mode   (scan_mode),
    .reset       (pix_reset)
  );

  reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .reset_n_pin (cfg_rst_n),
    .scan_mode   (scan_mode),
    .reset       (cfg_reset)
  );

  // cfg_rst_n in pix_clk, for the pix side's receivers of cfg-side levels
  reset_sync u_cfg_reset_pix_sync (
    .clk         (pix_clk),
    .reset_n_pin (cfg_rst_n),
    .scan_mode   (scan_mode),
    .reset       (cfg_reset_pix)
  );

  // register port and parameter shadows
  logic        cfg_clear;
  logic        cfg_write;
  logic [7:0]  cfg_address;
  logic [31:0] cfg_write_data;
  logic [31:0] parameter_read_data;
  logic [11:0] curve_read_data;
  logic        frame_start;
  logic        raster_error;
  logic        shadow_load;
  logic        enable;

  register_port #(
    .BLOCK_ID (BLOCK_ID)
  ) u_regport (
    .cfg_clk        (cfg_clk),
    .cfg_reset      (cfg_reset),
    .csr_req        (csr_req),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .cfg_clear      (cfg_clear),
    .cfg_write      (cfg_write),
    .cfg_address    (cfg_address),
    .cfg_write_data (cfg_write_data),
    .cfg_read_data  (parameter_read_data | {20'h00000, curve_read_data}),
    .pix_clk        (pix_clk),
    .pix_reset      (pix_reset),
    .cfg_reset_pix  (cfg_reset_pix),
    .frame_start    (frame_start),
    .raster_error   (raster_error),
    .shadow_load    (shadow_load),
    .enable         (enable)
  );

  logic [3:0][7:0] decay_h;
  logic [3:0][7:0] decay_v;
  logic [3:0]      sim_shift;
  logic [127:0]    sim_table;

  parameter_bank u_parameter_bank (
    .cfg_clk        (cfg_clk),
    .cfg_clear      (cfg_clear),
    .cfg_write      (cfg_write),
    .cfg_address    (cfg_address),
    .cfg_write_data (cfg_write_data),
    .cfg_read_data  (parameter_read_data),
    .pix_clk        (pix_clk),
    .scan_en        (scan_en),
    .shadow_load    (shadow_load),
    .decay_h        (decay_h),
    .decay_v        (decay_v),
    .sim_shift      (sim_shift),
    .sim_table      (sim_table)
  );

  // input register and raster tracking, stages 0 to 2
  logic        beat_valid;
  logic [11:0] beat_index;
  logic [12:0] line_index;
  logic [11:0] luma_even;
  logic [11:0] luma_odd;
  logic        pixel_valid;
  logic        pixel_user;
  logic        pixel_last;
  logic [11:0] pixel_beat_index;
  logic [12:0] pixel_line_index;
  logic [47:0] pixel_data;
  logic [9:0]  last_column;

  video_input #(
    .LINE_PIXELS (LINE_PIXELS)
  ) u_video_input (
    .clk              (pix_clk),
    .reset            (pix_reset),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .frame_start      (frame_start),
    .raster_error     (raster_error),
    .beat_valid       (beat_valid),
    .beat_index       (beat_index),
    .line_index       (line_index),
    .luma_even        (luma_even),
    .luma_odd         (luma_odd),
    .pixel_valid      (pixel_valid),
    .pixel_user       (pixel_user),
    .pixel_last       (pixel_last),
    .pixel_beat_index (pixel_beat_index),
    .pixel_line_index (pixel_line_index),
    .pixel_data       (pixel_data),
    .last_column      (last_column)
  );

  // full-resolution envelopes
  logic        env_valid;
  logic [11:0] env_beat_index;
  logic [12:0] env_line_index;
  logic [15:0] env_max_even;
  logic [15:0] env_min_even;
  logic [15:0] env_max_odd;
  logic [15:0] env_min_odd;
  logic [11:0] env_luma_even;

  envelope #(
    .LINE_PIXELS (LINE_PIXELS)
  ) u_envelope (
    .clk            (pix_clk),
    .reset          (pix_reset),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .line_index     (line_index),
    .luma_even      (luma_even),
    .luma_odd       (luma_odd),
    .decay_h        (decay_h[0]),
    .decay_v        (decay_v[0]),
    .env_valid      (env_valid),
    .env_beat_index (env_beat_index),
    .env_line_index (env_line_index),
    .env_max_even   (env_max_even),
    .env_min_even   (env_min_even),
    .env_max_odd    (env_max_odd),
    .env_min_odd    (env_min_odd),
    .env_luma_even  (env_luma_even)
  );

  // coarse pyramid and upsampler
  logic [3:0]       row_read_enable;
  logic [7:0]       row_read_address;
  logic [3:0][87:0] row_read_data;

  pyramid #(
    .LINE_PIXELS (LINE_PIXELS)
  ) u_pyramid (
    .clk              (pix_clk),
    .reset            (pix_reset),
    .scan_en          (scan_en),
    .env_valid        (env_valid),
    .env_beat_index   (env_beat_index),
    .env_line_index   (env_line_index),
    .env_max_even     (env_max_even),
    .env_min_even     (env_min_even),
    .env_luma_even    (env_luma_even),
    .decay_h_l1       (decay_h[1]),
    .decay_v_l1       (decay_v[1]),
    .decay_h_l2       (decay_h[2]),
    .decay_v_l2       (decay_v[2]),
    .decay_h_l3       (decay_h[3]),
    .decay_v_l3       (decay_v[3]),
    .row_read_enable  (row_read_enable),
    .row_read_address (row_read_address),
    .row_read_data    (row_read_data)
  );

  logic [1:0][29:0] sum_max;
  logic [1:0][29:0] sum_min;
  logic [1:0][13:0] weight;

  upsampler #(
    .COARSE_TAPS (COARSE_TAPS),
    .LINE_PIXELS (LINE_PIXELS)
  ) u_upsampler (
    .clk              (pix_clk),
    .reset            (pix_reset),
    .scan_en          (scan_en),
    .pixel_valid      (pixel_valid),
    .pixel_beat_index (pixel_beat_index),
    .pixel_line_index (pixel_line_index),
    .pixel_luma_even  (pixel_data[11:0]),
    .pixel_luma_odd   (pixel_data[23:12]),
    .last_column      (last_column),
    .sim_shift        (sim_shift),
    .sim_table        (sim_table),
    .row_read_enable  (row_read_enable),
    .row_read_address (row_read_address),
    .row_read_data    (row_read_data),
    .sum_max_even     (sum_max[0]),
    .sum_min_even     (sum_min[0]),
    .weight_even      (weight[0]),
    .sum_max_odd      (sum_max[1]),
    .sum_min_odd      (sum_min[1]),
    .weight_odd       (weight[1])
  );

  // pixel delay, stages 2 to 27
  logic [23:0] luma_stage10;
  logic [23:0] luma_stage17;
  logic [47:0] data_stage24;
  logic [47:0] data_stage27;
  logic        valid_stage27;
  logic        user_stage27;
  logic        last_stage27;

  pixel_delay u_pixel_delay (
    .clk           (pix_clk),
    .reset         (pix_reset),
    .pixel_valid   (pixel_valid),
    .pixel_user    (pixel_user),
    .pixel_last    (pixel_last),
    .pixel_data    (pixel_data),
    .luma_stage10  (luma_stage10),
    .luma_stage17  (luma_stage17),
    .data_stage24  (data_stage24),
    .data_stage27  (data_stage27),
    .valid_stage27 (valid_stage27),
    .user_stage27  (user_stage27),
    .last_stage27  (last_stage27)
  );

  // position, stages 10 to 18
  logic [1:0][11:0] pixel_position;

  position u_position (
    .clk            (pix_clk),
    .sum_max        (sum_max),
    .sum_min        (sum_min),
    .weight         (weight),
    .luma           (luma_stage10),
    .luma_late      (luma_stage17),
    .pixel_position (pixel_position)
  );

  // curves, stages 18 to 24
  logic [1:0][13:0] gain_luma;
  logic [13:0]      gain_chroma;

  curves u_curves (
    .clk            (pix_clk),
    .scan_en        (scan_en),
    .cfg_clk        (cfg_clk),
    .cfg_clear      (cfg_clear),
    .cfg_write      (cfg_write),
    .cfg_address    (cfg_address),
    .cfg_write_data (cfg_write_data[11:0]),
    .cfg_read_data  (curve_read_data),
    .shadow_load    (shadow_load),
    .position       (pixel_position),
    .gain_luma      (gain_luma),
    .gain_chroma    (gain_chroma)
  );

  // gain and output register, stages 24 to 28
  gain u_gain (
    .clk           (pix_clk),
    .reset         (pix_reset),
    .enable        (enable),
    .gain_luma     (gain_luma),
    .gain_chroma   (gain_chroma),
    .data_stage24  (data_stage24),
    .data_stage27  (data_stage27),
    .valid_stage27 (valid_stage27),
    .user_stage27  (user_stage27),
    .last_stage27  (last_stage27),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

endmodule
