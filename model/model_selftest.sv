// Self-test of the reference model
module model_selftest;
  import millpond_model_pkg::*;

  typedef logic [47:0] beat_queue[$];

  class selftest;
    int checks;
    int failures;
    int test_failures;
    bit [31:0] random_state = 32'h2545_F491;

    // xorshift32, so that every simulator draws the same cases
    function int unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(next_random() % (high - low + 1));
    endfunction

    function void check(bit condition, string what);
      checks++;
      if (!condition) begin
        failures++;
        test_failures++;
        if (test_failures <= 5)
          $display("FAIL %s", what);
      end
    endfunction

    function void report(string name, string result);
      string padded = name;
      while (padded.len() < 28)
        padded = {padded, " "};
      $display("%s %s%s", padded, (test_failures == 0) ? "ok     " : "FAILED ", result);
      test_failures = 0;
    endfunction

    function int floor_div(int a, int b);
      return (a >= 0) ? a / b : -((-a + b - 1) / b);
    endfunction

    function int max2(int a, int b);
      return (a > b) ? a : b;
    endfunction

    function int min2(int a, int b);
      return (a < b) ? a : b;
    endfunction

    // Two-pixel envelope loop with every term outside the loop in 18 bits. The loop register
    // starts at an arbitrary value to show that the restart hides it.
    function void envelope_unrolled(input int luma[], input int above_max[], input int above_min[],
                                    input bit first_line, input int dh, input int dv,
                                    input bit [15:0] start_max, input bit [15:0] start_min,
                                    output int envelope_max[], output int envelope_min[],
                                    output bit out_of_range);
      logic signed [17:0] decay_h;
      logic signed [17:0] decay_h2;
      logic signed [17:0] decay_v;
      logic signed [17:0] sample;
      logic signed [17:0] above;
      logic signed [17:0] decayed;
      logic signed [17:0] vertical_max[2];
      logic signed [17:0] vertical_min[2];
      logic signed [17:0] w1_max;
      logic signed [17:0] w1_min;
      logic signed [17:0] t_max;
      logic signed [17:0] t_min;
      logic signed [17:0] loop_wide;
      logic signed [17:0] even_max;
      logic signed [17:0] even_min;
      logic signed [17:0] odd_max;
      logic signed [17:0] odd_min;
      logic [15:0] loop_max = start_max;
      logic [15:0] loop_min = start_min;
      bit restart;

      envelope_max = new[luma.size()];
      envelope_min = new[luma.size()];
      out_of_range = 1'b0;
      decay_h = 18'(dh);
      decay_h2 = decay_h <<< 1;
      decay_v = 18'(dv);

      for (int b = 0; b < luma.size() / 2; b++) begin
        restart = (b == 0);

        // vertical terms
        for (int half = 0; half < 2; half++) begin
          sample = {2'b00, luma[2 * b + half][11:0], 4'b0000};
          if (first_line) begin
            vertical_max[half] = sample;
            vertical_min[half] = sample;
          end else begin
            above = {2'b00, above_max[2 * b + half][15:0]};
            decayed = above - decay_v;
            vertical_max[half] = (sample > decayed) ? sample : decayed;
            above = {2'b00, above_min[2 * b + half][15:0]};
            decayed = above + decay_v;
            vertical_min[half] = (sample < decayed) ? sample : decayed;
          end
        end

        // outside the loop
        decayed = vertical_max[0] - decay_h;
        w1_max = (vertical_max[1] > decayed) ? vertical_max[1] : decayed;
        t_max = w1_max + decay_h2;
        decayed = vertical_min[0] + decay_h;
        w1_min = (vertical_min[1] < decayed) ? vertical_min[1] : decayed;
        t_min = w1_min - decay_h2;

        // loop, maximum
        loop_wide = {2'b00, loop_max};
        decayed = loop_wide - decay_h;
        if (restart) begin
          even_max = vertical_max[0];
          odd_max = w1_max;
        end else begin
          even_max = (vertical_max[0] > decayed) ? vertical_max[0] : decayed;
          odd_max = (loop_wide > t_max) ? loop_wide - decay_h2 : w1_max;
        end
        loop_max = odd_max[15:0];

        // loop, minimum
        loop_wide = {2'b00, loop_min};
        decayed = loop_wide + decay_h;
        if (restart) begin
          even_min = vertical_min[0];
          odd_min = w1_min;
        end else begin
          even_min = (vertical_min[0] < decayed) ? vertical_min[0] : decayed;
          odd_min = (loop_wide < t_min) ? loop_wide + decay_h2 : w1_min;
        end
        loop_min = odd_min[15:0];

        if (even_max[17:16] != 0 || odd_max[17:16] != 0 || even_min[17:16] != 0 || odd_min[17:16] != 0)
          out_of_range = 1'b1;
        envelope_max[2 * b] = int'(even_max);
        envelope_max[2 * b + 1] = int'(odd_max);
        envelope_min[2 * b] = int'(even_min);
        envelope_min[2 * b + 1] = int'(odd_min);
      end
    endfunction

    function int pick_decay();
      case (random_range(0, 5))
        0: return 0;
        1: return 255;
        2: return 1;
        3: return 254;
        default: return random_range(0, 255);
      endcase
    endfunction

    // Test lines: noise, flat extremes, black and white, near black, spikes
    function void make_line(int kind, int pixels, output int luma[]);
      int level = random_range(0, 4095);
      luma = new[pixels];
      foreach (luma[x]) begin
        case (kind)
          0: luma[x] = random_range(0, 4095);
          1: luma[x] = 0;
          2: luma[x] = 4095;
          3: luma[x] = random_range(0, 1) * 4095;
          4: luma[x] = random_range(0, 40);
          5: luma[x] = 4095 - random_range(0, 40);
          6: luma[x] = (random_range(0, 15) == 0) ? random_range(0, 4095) : level;
          default: luma[x] = max2(0, min2(4095, level + random_range(-64, 64)));
        endcase
      end
    endfunction

    function void make_above(int kind, int pixels, output int above_max[], output int above_min[]);
      above_max = new[pixels];
      above_min = new[pixels];
      foreach (above_max[x]) begin
        case (kind)
          0: begin
            above_max[x] = random_range(0, 65535);
            above_min[x] = random_range(0, 65535);
          end
          1: begin
            above_max[x] = 0;
            above_min[x] = 0;
          end
          2: begin
            above_max[x] = 65520;
            above_min[x] = 65520;
          end
          default: begin
            above_max[x] = random_range(0, 600);
            above_min[x] = 65520 - random_range(0, 600);
          end
        endcase
      end
    endfunction

    // Unrolled loop against the serial form
    function void test_envelope_loop();
      int lines = 0;
      int pixels_total = 0;
      for (int trial = 0; trial < 3000; trial++) begin
        int pixels = 32 * random_range(1, 8);
        int luma[];
        int above_max[];
        int above_min[];
        int vertical_max[];
        int vertical_min[];
        int serial_max[];
        int serial_min[];
        int unrolled_max[];
        int unrolled_min[];
        int dh = pick_decay();
        int dv = pick_decay();
        bit first_line = (random_range(0, 3) == 0);
        bit out_of_range;
        bit same = 1'b1;

        make_line(random_range(0, 7), pixels, luma);
        make_above(random_range(0, 3), pixels, above_max, above_min);
        millpond_model::vertical_terms(luma, above_max, above_min, first_line, dv, vertical_max, vertical_min);
        millpond_model::envelope_serial(vertical_max, vertical_min, dh, serial_max, serial_min);
        envelope_unrolled(luma, above_max, above_min, first_line, dh, dv, 16'(next_random()), 16'(next_random()),
                          unrolled_max, unrolled_min, out_of_range);
        foreach (luma[x])
          if (serial_max[x] != unrolled_max[x] || serial_min[x] != unrolled_min[x])
            same = 1'b0;
        check(same, $sformatf("unrolled loop differs, trial %0d dh %0d dv %0d", trial, dh, dv));
        check(!out_of_range, $sformatf("unrolled loop leaves 16 bits, trial %0d", trial));
        lines++;
        pixels_total += pixels;
      end
      report("envelope loop", $sformatf("%0d lines, %0d pixels, unrolled equals serial", lines, pixels_total));
    endfunction

    // Position written with the part-selects and widths of the formulas
    function int position_bits(int luma, longint weight_sum, longint max_sum, longint min_sum);
      logic [29:0] d;
      logic signed [31:0] n;
      logic [29:0] normalized;
      logic [29:0] n_normalized;
      logic [11:0] r0;
      logic [27:0] e;
      logic [15:0] t16;
      logic [27:0] r0_t16;
      logic [16:0] r1;
      logic [15:0] n16;
      logic [32:0] product;
      int lz = 0;

      if (max_sum == min_sum)
        return luma;
      d = 30'(max_sum - min_sum);
      n = 32'(16 * longint'(luma) * weight_sum - min_sum);
      if (n <= 0)
        return 0;
      if (n >= $signed({2'b00, d}))
        return 4095;

      while (!d[29 - lz])
        lz++;
      normalized = d << lz;
      r0 = 12'((32'd1 << 19) / (32'd129 + 2 * normalized[28:23]));
      e = normalized[29:14] * r0;
      t16 = 16'(((29'd1 << 28) - e) >> 12);
      r0_t16 = r0 * t16;
      r1 = 17'(r0_t16 >> 11);
      n_normalized = 30'(n) << lz;
      n16 = n_normalized[29:14];
      product = n16 * r1;
      return (product >> 19 > 4095) ? 4095 : int'(product >> 19);
    endfunction

    // Reciprocal path against exact division
    function void check_ratio(longint n, longint d, inout int worst_low, inout int worst_high);
      int p = millpond_model::ratio(n, d);
      int exact = int'((n * 4096) / d);
      int error = p - exact;
      worst_low = min2(worst_low, error);
      worst_high = max2(worst_high, error);
      check(error >= -2 && error <= 2, $sformatf("ratio %0d / %0d gives %0d, exact %0d", n, d, p, exact));
      check(p == position_bits(0, 0, d - n, -n), $sformatf("ratio %0d / %0d differs from the part-select form", n, d));
    endfunction

    function void test_reciprocal();
      int worst_low = 0;
      int worst_high = 0;
      int cases = 0;
      longint d;
      longint n;

      // random magnitudes
      for (int trial = 0; trial < 100000; trial++) begin
        int bits = random_range(1, 30);
        d = (longint'(next_random()) << 32 | longint'(next_random())) & ((longint'(1) << bits) - 1);
        d |= longint'(1) << (bits - 1);
        if (d < 2)
          d = 2;
        n = 1 + ((longint'(next_random()) << 32 | longint'(next_random())) & 64'h7FFF_FFFF_FFFF_FFFF) % (d - 1);
        check_ratio(n, d, worst_low, worst_high);
        cases++;
      end

      // every table entry near both edges, numerators near d
      for (int entry = 0; entry < 64; entry++) begin
        for (int shift = 0; shift < 24; shift++) begin
          longint low = ((longint'(entry) + 64) << 23) >> shift;
          longint high = (((longint'(entry) + 65) << 23) - 1) >> shift;
          for (int pick = 0; pick < 2; pick++) begin
            d = (pick == 1) ? high : low;
            if (d < 2)
              continue;
            check_ratio(d - 1, d, worst_low, worst_high);
            check_ratio(1, d, worst_low, worst_high);
            check_ratio(d / 2, d, worst_low, worst_high);
            cases += 3;
          end
        end
      end

      // every pair with a small denominator
      for (d = 2; d <= 300; d++) begin
        for (n = 1; n < d; n++) begin
          check_ratio(n, d, worst_low, worst_high);
          cases++;
        end
      end

      report("reciprocal", $sformatf("%0d cases, bit-exact, error against floor(4096 N / D) from %0d to +%0d codes",
                                     cases, worst_low, worst_high));
    endfunction

    // Denominator zero
    function void test_zero_denominator();
      for (int trial = 0; trial < 2000; trial++) begin
        int luma = random_range(0, 4095);
        longint weight_sum = longint'(random_range(0, 16320));
        longint sum = longint'(random_range(0, 16320)) * random_range(0, 65520);
        check(millpond_model::position(luma, weight_sum, sum, sum) == luma,
              $sformatf("D = 0 with Y %0d W %0d S %0d", luma, weight_sum, sum));
      end
      report("zero denominator", "p = Y for 2000 random N");
    endfunction

    // Curves
    function void test_curves();
      bit [11:0] unity[33];
      bit [11:0] ramp[33];
      foreach (unity[k]) begin
        unity[k] = 12'd1024;
        ramp[k] = (k == 32) ? 12'd4095 : 12'(128 * k);
      end
      for (int p = 0; p < 4096; p++) begin
        check(millpond_model::curve_lookup(unity, p) == 1024, $sformatf("unity curve at %0d", p));
        if (p < 3968)
          check(millpond_model::curve_lookup(ramp, p) == p, $sformatf("ramp curve at %0d", p));
      end
      report("curves", "unity knots give 1024, a ramp gives p");
    endfunction

    // Frames
    function millpond_config random_config();
      millpond_config cfg = new();
      cfg.enable = 1'b1;
      foreach (cfg.decay_h[level]) begin
        cfg.decay_h[level] = 8'(pick_decay());
        cfg.decay_v[level] = 8'(pick_decay());
      end
      cfg.sim_shift = 4'(random_range(0, 9));
      foreach (cfg.sim_table[k])
        cfg.sim_table[k] = (random_range(0, 7) == 0) ? 8'd0 : 8'(random_range(0, 255));
      foreach (cfg.curve[c, k])
        cfg.curve[c][k] = 12'(random_range(0, 4095));
      return cfg;
    endfunction

    function void make_frame(int kind, int pixels, int lines, output int luma[], output int chroma[]);
      int level = random_range(0, 4095);
      int slope_x = random_range(-40, 40);
      int slope_y = random_range(-40, 40);
      int noise = random_range(0, 600);
      int edge_x = random_range(0, pixels - 1);
      int edge_y = random_range(0, lines - 1);
      int step = random_range(-3000, 3000);
      luma = new[pixels * lines];
      chroma = new[pixels * lines];
      for (int y = 0; y < lines; y++) begin
        for (int x = 0; x < pixels; x++) begin
          int value;
          case (kind)
            0: value = random_range(0, 4095);
            1: value = level;
            default: begin
              value = level + (slope_x * x + slope_y * y) / 8 + random_range(-noise, noise);
              if (x > edge_x && y > edge_y)
                value += step;
            end
          endcase
          luma[y * pixels + x] = max2(0, min2(4095, value));
          chroma[y * pixels + x] = random_range(0, 4095);
        end
      end
    endfunction

    function void frame_line(input int luma[], input int chroma[], input int pixels, input int y,
                             output beat_queue beats);
      beats.delete();
      for (int b = 0; b < pixels / 2; b++)
        beats.push_back(millpond_model::pack_beat(luma[y * pixels + 2 * b], luma[y * pixels + 2 * b + 1],
                                                  chroma[y * pixels + 2 * b], chroma[y * pixels + 2 * b + 1]));
    endfunction

    // Second implementation over the whole frame, written from the formulas with full row histories
    function void frame_reference(input millpond_config cfg, input int taps, input int pixels,
                                  input int lines, input int luma[], input int chroma[],
                                  output logic [47:0] beats[], output int positions[], output int divided);
      int columns = pixels / 8;
      int rows = (lines + 7) / 8;
      int columns2 = columns / 4;
      int rows2 = (rows + 3) / 4;
      int columns3 = (columns + 15) / 16;
      int rows3 = (rows + 15) / 16;
      int emax[] = new[pixels * lines];
      int emin[] = new[pixels * lines];
      int a1max[] = new[columns * rows];
      int a1min[] = new[columns * rows];
      int a2max[] = new[columns2 * rows2];
      int a2min[] = new[columns2 * rows2];
      int a3max[] = new[columns3 * rows3];
      int a3min[] = new[columns3 * rows3];
      int cmax[] = new[columns * rows];
      int cmin[] = new[columns * rows];
      int cy[] = new[columns * rows];
      int decay_h[4];
      int decay_v[4];
      int dh;
      int dv;

      foreach (decay_h[level]) begin
        decay_h[level] = int'(cfg.decay_h[level]);
        decay_v[level] = int'(cfg.decay_v[level]);
      end
      dh = decay_h[0];
      dv = decay_v[0];

      // full resolution
      for (int y = 0; y < lines; y++) begin
        for (int x = 0; x < pixels; x++) begin
          int at = y * pixels + x;
          int vmax = 16 * luma[at];
          int vmin = 16 * luma[at];
          if (y > 0) begin
            vmax = max2(vmax, emax[at - pixels] - dv);
            vmin = min2(vmin, emin[at - pixels] + dv);
          end
          emax[at] = (x == 0) ? vmax : max2(vmax, emax[at - 1] - dh);
          emin[at] = (x == 0) ? vmin : min2(vmin, emin[at - 1] + dh);
        end
      end

      // L1
      for (int j = 0; j < rows; j++) begin
        for (int i = 0; i < columns; i++) begin
          int at = j * columns + i;
          int vmax = emax[8 * j * pixels + 8 * i];
          int vmin = emin[8 * j * pixels + 8 * i];
          if (j > 0) begin
            vmax = max2(vmax, a1max[at - columns] - decay_v[1]);
            vmin = min2(vmin, a1min[at - columns] + decay_v[1]);
          end
          a1max[at] = (i == 0) ? vmax : max2(vmax, a1max[at - 1] - decay_h[1]);
          a1min[at] = (i == 0) ? vmin : min2(vmin, a1min[at - 1] + decay_h[1]);
        end
      end

      // L2
      for (int l = 0; l < rows2; l++) begin
        for (int k = 0; k < columns2; k++) begin
          int at = l * columns2 + k;
          int vmax = a1max[4 * l * columns + 4 * k];
          int vmin = a1min[4 * l * columns + 4 * k];
          if (l > 0) begin
            vmax = max2(vmax, a2max[at - columns2] - decay_v[2]);
            vmin = min2(vmin, a2min[at - columns2] + decay_v[2]);
          end
          a2max[at] = (k == 0) ? vmax : max2(vmax, a2max[at - 1] - decay_h[2]);
          a2min[at] = (k == 0) ? vmin : min2(vmin, a2min[at - 1] + decay_h[2]);
        end
      end

      // L3
      for (int n = 0; n < rows3; n++) begin
        for (int m = 0; m < columns3; m++) begin
          int at = n * columns3 + m;
          int vmax = a2max[4 * n * columns2 + 4 * m];
          int vmin = a2min[4 * n * columns2 + 4 * m];
          if (n > 0) begin
            vmax = max2(vmax, a3max[at - columns3] - decay_v[3]);
            vmin = min2(vmin, a3min[at - columns3] + decay_v[3]);
          end
          a3max[at] = (m == 0) ? vmax : max2(vmax, a3max[at - 1] - decay_h[3]);
          a3min[at] = (m == 0) ? vmin : min2(vmin, a3min[at - 1] + decay_h[3]);
        end
      end

      // merge
      for (int j = 0; j < rows; j++) begin
        for (int i = 0; i < columns; i++) begin
          int at = j * columns + i;
          cmax[at] = max2(a1max[at], max2(a2max[(j / 4) * columns2 + i / 4], a3max[(j / 16) * columns3 + i / 16]));
          cmin[at] = min2(a1min[at], min2(a2min[(j / 4) * columns2 + i / 4], a3min[(j / 16) * columns3 + i / 16]));
          cy[at] = luma[8 * j * pixels + 8 * i];
        end
      end

      // pixels
      positions = new[pixels * lines];
      beats = new[pixels * lines / 2];
      divided = 0;
      for (int y = 0; y < lines; y++) begin
        for (int x = 0; x < pixels; x++) begin
          int at = y * pixels + x;
          int upper = (y <= 8) ? 0 : (y - 1) / 8 - 1;
          int lower = (y <= 8) ? 0 : (y - 1) / 8;
          int t = (y - 1) % 8;
          int fx = x % 8;
          int i0 = x / 8;
          int column[3];
          int weight[3];
          int count;
          longint sum_w = 0;
          longint sum_max = 0;
          longint sum_min = 0;

          if (taps == 2) begin
            count = 1;
            column[0] = i0;
            weight[0] = 8;
          end else if (taps == 4) begin
            count = 2;
            column = '{i0, i0 + 1, 0};
            weight = '{8 - fx, fx, 0};
          end else begin
            count = 3;
            column = '{i0 - 1, i0, i0 + 1};
            weight = '{(8 - fx) / 2, 4, (fx + 1) / 2};
          end

          if (y > 0) begin
            for (int r = 0; r < 2; r++) begin
              int row = (r == 1) ? lower : upper;
              int wy = (r == 1) ? t : 8 - t;
              for (int tap = 0; tap < count; tap++) begin
                int col = column[tap];
                int at_c;
                int d;
                longint w;
                if (col < 0)
                  col = 0;
                if (col >= columns)
                  col = columns - 1;
                at_c = row * columns + col;
                d = luma[at] - cy[at_c];
                if (d < 0)
                  d = -d;
                w = weight[tap] * wy * cfg.sim_table[min2(15, d / (1 << cfg.sim_shift))];
                sum_w += w;
                sum_max += w * cmax[at_c];
                sum_min += w * cmin[at_c];
              end
            end
          end
          positions[at] = position_bits(luma[at], sum_w, sum_max, sum_min);
          if (sum_max > sum_min && 16 * luma[at] * sum_w > sum_min && 16 * luma[at] * sum_w < sum_max)
            divided++;
        end
      end

      // curves and gain
      for (int y = 0; y < lines; y++) begin
        for (int b = 0; b < pixels / 2; b++) begin
          int at = y * pixels + 2 * b;
          int out[4];
          for (int half = 0; half < 2; half++) begin
            int p = positions[at + half];
            int gain = (knot_curve(cfg, LUMA_LIFT, p) * knot_curve(cfg, LUMA_COMPRESS, p)) / 1024;
            out[half] = min2(4095, luma[at + half] * gain / 1024);
          end
          for (int half = 0; half < 2; half++) begin
            int p = (positions[at] + positions[at + 1]) / 2;
            int gain = (knot_curve(cfg, CHROMA_LIFT, p) * knot_curve(cfg, CHROMA_COMPRESS, p)) / 1024;
            out[2 + half] = max2(0, min2(4095, 2048 + floor_div((chroma[at + half] - 2048) * gain, 1024)));
          end
          if (cfg.enable)
            beats[y * pixels / 2 + b] = {12'(out[3]), 12'(out[2]), 12'(out[1]), 12'(out[0])};
          else
            beats[y * pixels / 2 + b] = {12'(chroma[at + 1]), 12'(chroma[at]), 12'(luma[at + 1]), 12'(luma[at])};
        end
      end
    endfunction

    function int knot_curve(millpond_config cfg, int index, int p);
      int k = p / 128;
      int low = int'(cfg.curve[index][k]);
      int high = int'(cfg.curve[index][k + 1]);
      return floor_div(128 * low + (high - low) * (p % 128), 128);
    endfunction

    // Model against the second implementation, line by line
    function void run_frame(string name, millpond_config cfg, int taps, int kind, int pixels, int lines);
      millpond_model model = new(taps);
      int luma[];
      int chroma[];
      logic [47:0] expected[];
      int positions[];
      beat_queue beats_in;
      beat_queue beats_out;
      int mismatches = 0;
      int bad_positions = 0;
      int bad_order = 0;
      int divided;

      // a short frame of another width first, to show that a frame start clears everything
      make_frame(0, 32, 12, luma, chroma);
      model.start_frame(random_config());
      for (int y = 0; y < 12; y++) begin
        frame_line(luma, chroma, 32, y, beats_in);
        model.process_line(beats_in, beats_out);
      end

      make_frame(kind, pixels, lines, luma, chroma);
      frame_reference(cfg, taps, pixels, lines, luma, chroma, expected, positions, divided);
      model.start_frame(cfg);
      for (int y = 0; y < lines; y++) begin
        frame_line(luma, chroma, pixels, y, beats_in);
        model.process_line(beats_in, beats_out);
        foreach (beats_out[b])
          if (beats_out[b] !== expected[y * pixels / 2 + b])
            mismatches++;
        for (int x = 0; x < pixels; x++) begin
          if (model.position_trace[x] != positions[y * pixels + x])
            bad_positions++;
          if (model.line_min[x] > 16 * luma[y * pixels + x] || model.line_max[x] < 16 * luma[y * pixels + x])
            bad_order++;
        end
        check(beats_out.size() == pixels / 2, $sformatf("%s line %0d has %0d beats", name, y, beats_out.size()));
      end
      check(mismatches == 0, $sformatf("%s: %0d beats differ from the frame reference", name, mismatches));
      check(bad_positions == 0, $sformatf("%s: %0d positions differ", name, bad_positions));
      check(bad_order == 0, $sformatf("%s: %0d pixels outside their envelopes", name, bad_order));
      report(name, $sformatf("%0d x %0d, COARSE_TAPS %0d, %0d pixels divided, equals the frame reference",
                             pixels, lines, taps, divided));
    endfunction

    function void test_frames();
      millpond_config cfg;

      run_frame("frame, gradient", random_config(), 4, 2, 64, 140);
      run_frame("frame, noise", random_config(), 2, 0, 96, 72);
      run_frame("frame, wide", random_config(), 6, 2, 288, 136);
      run_frame("frame, narrowest", random_config(), 4, 2, 32, 40);
      run_frame("frame, narrowest 6 taps", random_config(), 6, 0, 32, 24);
      run_frame("frame, full width", random_config(), 4, 2, 7680, 10);

      cfg = new();
      cfg.enable = 1'b1;
      foreach (cfg.curve[c, k])
        cfg.curve[c][k] = 12'(random_range(0, 4095));
      run_frame("frame, reset decays", cfg, 4, 2, 128, 48);

      cfg = random_config();
      cfg.enable = 1'b0;
      run_frame("frame, pass-through", cfg, 4, 2, 64, 24);
    endfunction

    // Line limit, 7680 pixels by default and 3840 in the 4K derivative. The test draws from a seed of its
    // own and puts the shared one back, so that every other test keeps its cases.
    function void test_line_limit();
      millpond_model base = new(4);
      millpond_model derivative = new(4, 3840);
      bit [31:0] shared_state = random_state;
      millpond_config cfg;
      int luma[];
      int chroma[];
      logic [47:0] expected[];
      int positions[];
      int divided;
      beat_queue beats_in;
      beat_queue beats_out;
      int mismatches = 0;

      random_state = 32'h3840_0F00;
      cfg = random_config();
      base.start_frame(cfg);
      derivative.start_frame(cfg);
      check(base.line_limit == 7680 && derivative.line_limit == 3840, "line limits 7680 and 3840");
      check(base.legal_length(7680) && !base.legal_length(7712), "7680-pixel limit");
      check(derivative.legal_length(3840) && !derivative.legal_length(3872) && !derivative.legal_length(7680),
            "3840-pixel limit");

      make_frame(2, 3840, 17, luma, chroma);
      frame_reference(cfg, 4, 3840, 17, luma, chroma, expected, positions, divided);
      for (int y = 0; y < 17; y++) begin
        frame_line(luma, chroma, 3840, y, beats_in);
        derivative.process_line(beats_in, beats_out);
        check(beats_out.size() == 1920, $sformatf("3840-pixel line %0d has %0d beats", y, beats_out.size()));
        foreach (beats_out[b])
          if (beats_out[b] !== expected[y * 1920 + b])
            mismatches++;
      end
      check(mismatches == 0, $sformatf("3840 x 17 frame: %0d beats differ from the frame reference", mismatches));
      random_state = shared_state;
      report("line limit", "7680 by default, 3840 set, a 3840 x 17 frame equals the frame reference");
    endfunction

    // Flat frames at black and white with the largest decays, state must stay at the sample
    function void test_flat(int level);
      millpond_model model = new(4);
      millpond_config cfg = new();
      beat_queue beats_in;
      beat_queue beats_out;
      int pixels = 96;
      int sample = 16 * level;
      int wrapped = 0;
      int changed = 0;
      int moved = 0;

      cfg.enable = 1'b1;
      foreach (cfg.decay_h[n]) begin
        cfg.decay_h[n] = 8'd255;
        cfg.decay_v[n] = 8'd255;
      end
      model.start_frame(cfg);
      for (int y = 0; y < 40; y++) begin
        int luma[];
        int unrolled_max[];
        int unrolled_min[];
        int above_max[] = model.line_max;
        int above_min[] = model.line_min;
        bit out_of_range;

        beats_in.delete();
        for (int b = 0; b < pixels / 2; b++)
          beats_in.push_back(millpond_model::pack_beat(level, level, random_range(0, 4095), random_range(0, 4095)));
        model.process_line(beats_in, beats_out);
        luma = new[pixels];
        foreach (luma[x])
          luma[x] = level;
        envelope_unrolled(luma, above_max, above_min, y == 0, 255, 255, 16'(next_random()), 16'(next_random()),
                          unrolled_max, unrolled_min, out_of_range);
        for (int x = 0; x < pixels; x++) begin
          if (model.line_max[x] != sample || model.line_min[x] != sample)
            wrapped++;
          if (unrolled_max[x] != sample || unrolled_min[x] != sample || out_of_range)
            wrapped++;
          if (model.position_trace[x] != level)
            moved++;
        end
        for (int i = 0; i < model.columns; i++)
          if (model.level1_max[i] != sample || model.level1_min[i] != sample || model.merged_max[i] != sample ||
              model.merged_min[i] != sample)
            wrapped++;
        foreach (model.level2_max[k])
          if (model.level2_max[k] != sample || model.level2_min[k] != sample)
            wrapped++;
        foreach (model.level3_max[m])
          if (model.level3_max[m] != sample || model.level3_min[m] != sample)
            wrapped++;
        foreach (beats_out[b])
          if (beats_out[b] !== beats_in[b])
            changed++;
      end
      check(wrapped == 0, $sformatf("flat %0d: %0d envelope samples off the sample value", level, wrapped));
      check(moved == 0, $sformatf("flat %0d: %0d positions not equal to Y", level, moved));
      check(changed == 0, $sformatf("flat %0d: %0d beats changed with unity curves", level, changed));
      report($sformatf("flat frame at %0d", level), "decays 255, no wrapped envelope, p = Y, output = input");
    endfunction

    // Bright last pixel, then a dark line, and the mirror image
    function void test_line_seam(bit bright);
      millpond_model model = new(4);
      millpond_config cfg = new();
      beat_queue beats_in;
      beat_queue beats_out;
      int pixels = 64;
      int ground = bright ? 0 : 4095;
      int spike = bright ? 4095 : 0;
      int luma[];
      int above_max[];
      int above_min[];
      int unrolled_max[];
      int unrolled_min[];
      bit out_of_range;
      bit same = 1'b1;

      cfg.enable = 1'b1;
      cfg.decay_h[0] = 8'd16;
      cfg.decay_v[0] = 8'd0;
      model.start_frame(cfg);

      luma = new[pixels];
      foreach (luma[x])
        luma[x] = (x == pixels - 1) ? spike : ground;
      beats_in.delete();
      for (int b = 0; b < pixels / 2; b++)
        beats_in.push_back(millpond_model::pack_beat(luma[2 * b], luma[2 * b + 1], 2048, 2048));
      model.process_line(beats_in, beats_out);
      above_max = model.line_max;
      above_min = model.line_min;

      foreach (luma[x])
        luma[x] = ground;
      beats_in.delete();
      for (int b = 0; b < pixels / 2; b++)
        beats_in.push_back(millpond_model::pack_beat(ground, ground, 2048, 2048));
      model.process_line(beats_in, beats_out);

      // the loop register still holds the previous line's last envelope
      envelope_unrolled(luma, above_max, above_min, 1'b0, 16, 0, 16'(above_max[pixels - 1]),
                        16'(above_min[pixels - 1]), unrolled_max, unrolled_min, out_of_range);
      foreach (luma[x])
        if (unrolled_max[x] != model.line_max[x] || unrolled_min[x] != model.line_min[x])
          same = 1'b0;
      check(model.line_max[0] == 16 * ground && model.line_min[0] == 16 * ground,
            $sformatf("line seam: pixel 0 envelopes %0d %0d", model.line_max[0], model.line_min[0]));
      check(model.line_max[pixels - 1] == 16 * max2(ground, spike) &&
            model.line_min[pixels - 1] == 16 * min2(ground, spike),
            "line seam: last pixel lost its vertical term");
      check(same && !out_of_range, "line seam: unrolled loop differs");
      report(bright ? "line seam, bright to dark" : "line seam, dark to bright",
             "pixel 0 takes nothing of the last line");
    endfunction

    // Unity curves and zero weights over random frames
    function void test_identities();
      millpond_model model = new(4);
      millpond_config cfg = random_config();
      beat_queue beats_in;
      beat_queue beats_out;
      int luma[];
      int chroma[];
      int changed = 0;
      int moved = 0;

      foreach (cfg.curve[c, k])
        cfg.curve[c][k] = 12'd1024;
      make_frame(2, 64, 40, luma, chroma);
      model.start_frame(cfg);
      for (int y = 0; y < 40; y++) begin
        frame_line(luma, chroma, 64, y, beats_in);
        model.process_line(beats_in, beats_out);
        foreach (beats_out[b])
          if (beats_out[b] !== beats_in[b])
            changed++;
      end
      check(changed == 0, $sformatf("unity curves: %0d beats changed", changed));
      report("unity curves", "output = input on a random frame");

      cfg = random_config();
      foreach (cfg.sim_table[k])
        cfg.sim_table[k] = 8'd0;
      model.start_frame(cfg);
      for (int y = 0; y < 40; y++) begin
        frame_line(luma, chroma, 64, y, beats_in);
        model.process_line(beats_in, beats_out);
        for (int x = 0; x < 64; x++)
          if (model.position_trace[x] != luma[y * 64 + x])
            moved++;
      end
      check(moved == 0, $sformatf("zero weight table: %0d positions not equal to Y", moved));
      report("zero weight table", "W = 0 gives p = Y");
    endfunction

    function void test_config();
      millpond_config cfg = new();
      millpond_config twin;
      bit reset_ok = !cfg.enable && cfg.sim_shift == 4;
      foreach (cfg.decay_h[n])
        reset_ok &= cfg.decay_h[n] == 8'h10 && cfg.decay_v[n] == 8'h10;
      foreach (cfg.sim_table[k])
        reset_ok &= cfg.sim_table[k] == 8'hFF;
      foreach (cfg.curve[c, k])
        reset_ok &= cfg.curve[c][k] == 12'h400;
      check(reset_ok, "configuration reset values");
      twin = cfg.copy();
      cfg.curve[3][32] = 12'd7;
      cfg.decay_v[2] = 8'd3;
      check(twin.curve[3][32] == 12'h400 && twin.decay_v[2] == 8'h10, "copy shares storage with its source");
      report("configuration", "reset values and copy");
    endfunction

    function void run();
      test_config();
      test_envelope_loop();
      test_reciprocal();
      test_zero_denominator();
      test_curves();
      test_line_limit();
      test_flat(0);
      test_flat(4095);
      test_line_seam(1'b1);
      test_line_seam(1'b0);
      test_identities();
      test_frames();

      $display("%0d checks, %0d failed", checks, failures);
      if (failures == 0) begin
        $display("MODEL PASS");
      end else begin
        $display("MODEL FAIL");
        $error("model self-test: %0d checks failed", failures);
      end
    endfunction
  endclass

  initial begin
    selftest tests;
    tests = new();
    tests.run();
  end

endmodule
