// Bit-exact reference model of the shadow-highlight recovery path
package millpond_model_pkg;

  localparam int MAX_LINE_PIXELS = 7680;

  localparam int LUMA_LIFT = 0;
  localparam int LUMA_COMPRESS = 1;
  localparam int CHROMA_LIFT = 2;
  localparam int CHROMA_COMPRESS = 3;

  class millpond_config;
    bit        enable;
    bit [7:0]  decay_h [4];
    bit [7:0]  decay_v [4];
    bit [3:0]  sim_shift;
    bit [7:0]  sim_table [16];
    bit [11:0] curve [4][33];

    function new();
      enable = 1'b0;
      foreach (decay_h[level]) begin
        decay_h[level] = 8'h10;
        decay_v[level] = 8'h10;
      end
      sim_shift = 4'd4;
      foreach (sim_table[k]) sim_table[k] = 8'hFF;
      foreach (curve[c, k]) curve[c][k] = 12'h400;
    endfunction

    function millpond_config copy();
      millpond_config twin = new();
      twin.enable = enable;
      foreach (decay_h[level]) begin
        twin.decay_h[level] = decay_h[level];
        twin.decay_v[level] = decay_v[level];
      end
      twin.sim_shift = sim_shift;
      foreach (sim_table[k]) twin.sim_table[k] = sim_table[k];
      foreach (curve[c, k]) twin.curve[c][k] = curve[c][k];
      return twin;
    endfunction
  endclass

  class millpond_model;
    int coarse_taps;
    int line_limit;
    millpond_config cfg;

    // frame state
    bit frame_open;
    int line_index;
    int line_pixels;
    int columns;

    // line store
    int line_max[];
    int line_min[];

    // unmerged levels, latest row of each
    int level1_max[];
    int level1_min[];
    int level2_max[];
    int level2_min[];
    int level3_max[];
    int level3_min[];

    // merged rows, row j in slot j mod 2
    int merged_max[];
    int merged_min[];
    int merged_luma[];

    // position of every pixel of the latest line
    int position_trace[];

    // The longest legal line is 7680 pixels in the base and 3840 in the 4K derivative.
    function new(int coarse_taps = 4, int line_limit = MAX_LINE_PIXELS);
      if (coarse_taps != 2 && coarse_taps != 4 && coarse_taps != 6)
        $error("millpond_model: COARSE_TAPS %0d is not 2, 4 or 6", coarse_taps);
      if (line_limit <= 0 || line_limit % 32 != 0 || line_limit > MAX_LINE_PIXELS)
        $error("millpond_model: line limit %0d is not a multiple of 32 up to %0d", line_limit, MAX_LINE_PIXELS);
      this.coarse_taps = coarse_taps;
      this.line_limit = line_limit;
      cfg = new();
      frame_open = 1'b0;
    endfunction

    function void start_frame(millpond_config cfg);
      this.cfg = cfg.copy();
      frame_open = 1'b1;
      line_index = 0;
      line_pixels = 0;
      columns = 0;
      line_max.delete();
      line_min.delete();
      level1_max.delete();
      level1_min.delete();
      level2_max.delete();
      level2_min.delete();
      level3_max.delete();
      level3_min.delete();
      merged_max.delete();
      merged_min.delete();
      merged_luma.delete();
      position_trace.delete();
    endfunction

    static function int max2(int a, int b);
      return (a > b) ? a : b;
    endfunction

    static function int min2(int a, int b);
      return (a < b) ? a : b;
    endfunction

    static function int clamp(int value, int low, int high);
      return min2(high, max2(low, value));
    endfunction

    // Beat fields
    static function void unpack_beats(input logic [47:0] beats[$], output int luma[], output int cb[], output int cr[]);
      bit [47:0] beat;
      luma = new[2 * beats.size()];
      cb = new[beats.size()];
      cr = new[beats.size()];
      foreach (beats[b]) begin
        beat = beats[b];
        luma[2 * b] = int'(beat[11:0]);
        luma[2 * b + 1] = int'(beat[23:12]);
        cb[b] = int'(beat[35:24]);
        cr[b] = int'(beat[47:36]);
      end
    endfunction

    static function logic [47:0] pack_beat(int luma_even, int luma_odd, int cb, int cr);
      bit [11:0] fields[4];
      fields[0] = luma_even[11:0];
      fields[1] = luma_odd[11:0];
      fields[2] = cb[11:0];
      fields[3] = cr[11:0];
      return {fields[3], fields[2], fields[1], fields[0]};
    endfunction

    // Full-resolution envelopes
    static function void vertical_terms(input int luma[], input int above_max[], input int above_min[],
                                        input bit first_line, input int decay,
                                        output int vertical_max[], output int vertical_min[]);
      vertical_max = new[luma.size()];
      vertical_min = new[luma.size()];
      foreach (luma[x]) begin
        int sample = 16 * luma[x];
        if (first_line) begin
          vertical_max[x] = sample;
          vertical_min[x] = sample;
        end else begin
          vertical_max[x] = max2(sample, above_max[x] - decay);
          vertical_min[x] = min2(sample, above_min[x] + decay);
        end
      end
    endfunction

    static function void envelope_serial(input int vertical_max[], input int vertical_min[], input int decay,
                                         output int envelope_max[], output int envelope_min[]);
      envelope_max = new[vertical_max.size()];
      envelope_min = new[vertical_min.size()];
      foreach (vertical_max[x]) begin
        if (x == 0) begin
          envelope_max[x] = vertical_max[x];
          envelope_min[x] = vertical_min[x];
        end else begin
          envelope_max[x] = max2(vertical_max[x], envelope_max[x - 1] - decay);
          envelope_min[x] = min2(vertical_min[x], envelope_min[x - 1] + decay);
        end
      end
    endfunction

    // Envelopes of the next line against the line store, state unchanged
    function void line_envelope(input int luma[], output int envelope_max[], output int envelope_min[]);
      int vertical_max[];
      int vertical_min[];
      vertical_terms(luma, line_max, line_min, line_index == 0, int'(cfg.decay_v[0]), vertical_max, vertical_min);
      envelope_serial(vertical_max, vertical_min, int'(cfg.decay_h[0]), envelope_max, envelope_min);
    endfunction

    // One row of a coarse level from its input samples and its own previous row
    static function void level_row(input int in_max[], input int in_min[], input int above_max[], input int above_min[],
                                   input bit first_row, input int decay_h, input int decay_v,
                                   output int row_max[], output int row_min[]);
      int vertical_max[] = new[in_max.size()];
      int vertical_min[] = new[in_min.size()];
      foreach (in_max[i]) begin
        if (first_row) begin
          vertical_max[i] = in_max[i];
          vertical_min[i] = in_min[i];
        end else begin
          vertical_max[i] = max2(in_max[i], above_max[i] - decay_v);
          vertical_min[i] = min2(in_min[i], above_min[i] + decay_v);
        end
      end
      envelope_serial(vertical_max, vertical_min, decay_h, row_max, row_min);
    endfunction

    static function void subsample(input int source_max[], input int source_min[], input int step, input int count,
                                   output int sample_max[], output int sample_min[]);
      sample_max = new[count];
      sample_min = new[count];
      for (int i = 0; i < count; i++) begin
        sample_max[i] = source_max[step * i];
        sample_min[i] = source_min[step * i];
      end
    endfunction

    // Pyramid update on line 8j
    function void update_pyramid(input int luma[], input int envelope_max[], input int envelope_min[]);
      int row = line_index >> 3;
      int level2_count = columns / 4;
      int level3_count = (columns + 15) / 16;
      int in_max[];
      int in_min[];
      int slot;

      subsample(envelope_max, envelope_min, 8, columns, in_max, in_min);
      level_row(in_max, in_min, level1_max, level1_min, row == 0, int'(cfg.decay_h[1]), int'(cfg.decay_v[1]),
                level1_max, level1_min);

      if (row % 4 == 0) begin
        subsample(level1_max, level1_min, 4, level2_count, in_max, in_min);
        level_row(in_max, in_min, level2_max, level2_min, row == 0, int'(cfg.decay_h[2]), int'(cfg.decay_v[2]),
                  level2_max, level2_min);
      end

      if (row % 16 == 0) begin
        subsample(level2_max, level2_min, 4, level3_count, in_max, in_min);
        level_row(in_max, in_min, level3_max, level3_min, row == 0, int'(cfg.decay_h[3]), int'(cfg.decay_v[3]),
                  level3_max, level3_min);
      end

      // merge
      slot = (row % 2) * columns;
      for (int i = 0; i < columns; i++) begin
        merged_max[slot + i] = max2(level1_max[i], max2(level2_max[i >> 2], level3_max[i >> 4]));
        merged_min[slot + i] = min2(level1_min[i], min2(level2_min[i >> 2], level3_min[i >> 4]));
        merged_luma[slot + i] = luma[8 * i];
      end
    endfunction

    // Upsampler sums of pixel x of the next line
    function void coarse_sums(input int x, input int luma, output longint weight_sum, output longint max_sum,
                              output longint min_sum);
      int rows[2];
      int row_weight[2];
      int tap_column[3];
      int tap_weight[3];
      int taps;
      int i0 = x >> 3;
      int fx = x & 7;
      int phase;

      weight_sum = 0;
      max_sum = 0;
      min_sum = 0;
      if (line_index == 0)
        return;

      // rows
      phase = (line_index - 1) & 7;
      if (line_index <= 8) begin
        rows[0] = 0;
        rows[1] = 0;
      end else begin
        rows[1] = (line_index - 1) >> 3;
        rows[0] = rows[1] - 1;
      end
      row_weight[0] = 8 - phase;
      row_weight[1] = phase;

      // columns
      case (coarse_taps)
        2: begin
          taps = 1;
          tap_column[0] = i0;
          tap_weight[0] = 8;
        end
        6: begin
          taps = 3;
          tap_column[0] = i0 - 1;
          tap_column[1] = i0;
          tap_column[2] = i0 + 1;
          tap_weight[0] = (8 - fx) >> 1;
          tap_weight[1] = 4;
          tap_weight[2] = (fx + 1) >> 1;
        end
        default: begin
          taps = 2;
          tap_column[0] = i0;
          tap_column[1] = i0 + 1;
          tap_weight[0] = 8 - fx;
          tap_weight[1] = fx;
        end
      endcase

      // weighted sums
      for (int r = 0; r < 2; r++) begin
        for (int tap = 0; tap < taps; tap++) begin
          int index = (rows[r] % 2) * columns + clamp(tap_column[tap], 0, columns - 1);
          int spatial = tap_weight[tap] * row_weight[r];
          int distance = (luma > merged_luma[index]) ? luma - merged_luma[index] : merged_luma[index] - luma;
          int similarity = min2(15, distance >> cfg.sim_shift);
          longint weight = spatial * cfg.sim_table[similarity];
          weight_sum += weight;
          max_sum += weight * merged_max[index];
          min_sum += weight * merged_min[index];
        end
      end

      if (weight_sum >= (longint'(1) << 14) || max_sum >= (longint'(1) << 30))
        $error("millpond_model: sums out of range, W %0d Smax %0d", weight_sum, max_sum);
    endfunction

    // Reciprocal by table and one Newton step, for 0 < d < 2^30
    static function void reciprocal(input longint d, output int shift, output longint r1);
      longint normalized;
      longint r0;
      longint product;
      longint t16;

      shift = 0;
      while (shift < 29 && ((d >> (29 - shift)) & 1) == 0)
        shift++;
      normalized = d << shift;
      r0 = (longint'(1) << 19) / (129 + 2 * ((normalized >> 23) & 63));
      product = ((normalized >> 14) & 65535) * r0;
      t16 = ((longint'(1) << 28) - product) >> 12;
      r1 = (r0 * t16) >> 11;

      if (product >= (longint'(1) << 28) || t16 >= (longint'(1) << 16) || r1 >= (longint'(1) << 17))
        $error("millpond_model: reciprocal of %0d out of range, e %0d t16 %0d r1 %0d", d, product, t16, r1);
    endfunction

    // 4096 n / d for 0 < n < d
    static function int ratio(longint n, longint d);
      int shift;
      longint r1;
      longint n16;
      reciprocal(d, shift, r1);
      n16 = (n << shift) >> 14;
      return min2(4095, int'((n16 * r1) >> 19));
    endfunction

    static function int position(int luma, longint weight_sum, longint max_sum, longint min_sum);
      longint d = max_sum - min_sum;
      longint n = 16 * longint'(luma) * weight_sum - min_sum;
      if (d == 0)
        return luma;
      if (n <= 0)
        return 0;
      if (n >= d)
        return 4095;
      return ratio(n, d);
    endfunction

    // Position of pixel x of the next line
    function int pixel_position(int x, int luma);
      longint weight_sum;
      longint max_sum;
      longint min_sum;
      coarse_sums(x, luma, weight_sum, max_sum, min_sum);
      return position(luma, weight_sum, max_sum, min_sum);
    endfunction

    // Curves and gain
    static function int curve_lookup(input bit [11:0] knots[33], input int p);
      int k = p >> 7;
      int f = p & 127;
      int low = int'(knots[k]);
      int high = int'(knots[k + 1]);
      int step = ((high - low) * f) >>> 7;
      return low + step;
    endfunction

    function int curve_value(int index, int p);
      return curve_lookup(cfg.curve[index], p);
    endfunction

    function int luma_out(int luma, int p);
      int gain = (curve_value(LUMA_LIFT, p) * curve_value(LUMA_COMPRESS, p)) >> 10;
      return min2(4095, (luma * gain) >> 10);
    endfunction

    function int chroma_out(int chroma, int p);
      int gain = (curve_value(CHROMA_LIFT, p) * curve_value(CHROMA_COMPRESS, p)) >> 10;
      return clamp(2048 + (((chroma - 2048) * gain) >>> 10), 0, 4095);
    endfunction

    function bit legal_length(int pixels);
      if (pixels == 0 || pixels % 32 != 0 || pixels > line_limit)
        return 1'b0;
      return line_index == 0 || pixels == line_pixels;
    endfunction

    function void process_line(input logic [47:0] beats_in [$], output logic [47:0] beats_out [$]);
      int luma[];
      int cb[];
      int cr[];
      int envelope_max[];
      int envelope_min[];
      int pixels = 2 * beats_in.size();

      beats_out = beats_in;
      if (!frame_open) begin
        $error("millpond_model: line before the first frame start");
        return;
      end
      if (!legal_length(pixels)) begin
        $error("millpond_model: line %0d has %0d pixels, frame has %0d", line_index, pixels, line_pixels);
        return;
      end

      // frame geometry from its first line
      if (line_index == 0) begin
        line_pixels = pixels;
        columns = pixels / 8;
        merged_max = new[2 * columns];
        merged_min = new[2 * columns];
        merged_luma = new[2 * columns];
      end

      unpack_beats(beats_in, luma, cb, cr);

      // Pixel path first, because merged row j replaces row j - 2 on line 8j while this line still reads it.
      position_trace = new[pixels];
      foreach (luma[x])
        position_trace[x] = pixel_position(x, luma[x]);
      if (cfg.enable) begin
        foreach (beats_out[b]) begin
          int p_even = position_trace[2 * b];
          int p_odd = position_trace[2 * b + 1];
          int p_chroma = (p_even + p_odd) >> 1;
          beats_out[b] = pack_beat(luma_out(luma[2 * b], p_even), luma_out(luma[2 * b + 1], p_odd),
                                   chroma_out(cb[b], p_chroma), chroma_out(cr[b], p_chroma));
        end
      end

      // envelopes and pyramid
      line_envelope(luma, envelope_max, envelope_min);
      if (line_index % 8 == 0)
        update_pyramid(luma, envelope_max, envelope_min);
      line_max = envelope_max;
      line_min = envelope_min;
      line_index++;
    endfunction
  endclass

endpackage
