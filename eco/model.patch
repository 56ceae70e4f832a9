diff --git a/model/millpond_model_pkg.sv b/model/millpond_base_model_pkg.sv
similarity index 99%
copy from model/millpond_model_pkg.sv
copy to model/millpond_base_model_pkg.sv
--- a/model/millpond_model_pkg.sv
+++ b/model/millpond_base_model_pkg.sv
@@ -1,2 +1,2 @@
-// Bit-exact reference model of the shadow-highlight recovery path
-package millpond_model_pkg;
+// Base revision's reference model, copied from the base tree at build time for the self-test
+package millpond_base_model_pkg;
diff --git a/model/files.f b/model/files.f
index 51fa393..c183967 100644
--- a/model/files.f
+++ b/model/files.f
@@ -1,2 +1,3 @@
 model/millpond_model_pkg.sv
+model/millpond_base_model_pkg.sv
 model/model_selftest.sv
diff --git a/model/millpond_model_pkg.sv b/model/millpond_model_pkg.sv
index ec04bb2..dfa918d 100644
--- a/model/millpond_model_pkg.sv
+++ b/model/millpond_model_pkg.sv
@@ -3,6 +3,10 @@ package millpond_model_pkg;
 
   localparam int MAX_LINE_PIXELS = 7680;
 
+  // quadrant seams of the split-quadrant revision
+  localparam int SEAM_COLUMN = 3840;
+  localparam int SEAM_LINE = 2160;
+
   localparam int LUMA_LIFT = 0;
   localparam int LUMA_COMPRESS = 1;
   localparam int CHROMA_LIFT = 2;
@@ -10,6 +14,7 @@ package millpond_model_pkg;
 
   class millpond_config;
     bit        enable;
+    bit        split_quadrant;
     bit [7:0]  decay_h [4];
     bit [7:0]  decay_v [4];
     bit [3:0]  sim_shift;
@@ -18,6 +23,7 @@ package millpond_model_pkg;
 
     function new();
       enable = 1'b0;
+      split_quadrant = 1'b0;
       foreach (decay_h[level]) begin
         decay_h[level] = 8'h10;
         decay_v[level] = 8'h10;
@@ -30,6 +36,7 @@ package millpond_model_pkg;
     function millpond_config copy();
       millpond_config twin = new();
       twin.enable = enable;
+      twin.split_quadrant = split_quadrant;
       foreach (decay_h[level]) begin
         twin.decay_h[level] = decay_h[level];
         twin.decay_v[level] = decay_v[level];
@@ -153,12 +160,14 @@ package millpond_model_pkg;
       end
     endfunction
 
+    // The horizontal recurrence also restarts at restart_column, which 0 leaves as in the base revision.
     static function void envelope_serial(input int vertical_max[], input int vertical_min[], input int decay,
-                                         output int envelope_max[], output int envelope_min[]);
+                                         output int envelope_max[], output int envelope_min[],
+                                         input int restart_column = 0);
       envelope_max = new[vertical_max.size()];
       envelope_min = new[vertical_min.size()];
       foreach (vertical_max[x]) begin
-        if (x == 0) begin
+        if (x == 0 || x == restart_column) begin
           envelope_max[x] = vertical_max[x];
           envelope_min[x] = vertical_min[x];
         end else begin
@@ -172,8 +181,10 @@ package millpond_model_pkg;
     function void line_envelope(input int luma[], output int envelope_max[], output int envelope_min[]);
       int vertical_max[];
       int vertical_min[];
-      vertical_terms(luma, line_max, line_min, line_index == 0, int'(cfg.decay_v[0]), vertical_max, vertical_min);
-      envelope_serial(vertical_max, vertical_min, int'(cfg.decay_h[0]), envelope_max, envelope_min);
+      bit restart_line = line_index == 0 || (cfg.split_quadrant && line_index == SEAM_LINE);
+      int restart_column = cfg.split_quadrant ? SEAM_COLUMN : 0;
+      vertical_terms(luma, line_max, line_min, restart_line, int'(cfg.decay_v[0]), vertical_max, vertical_min);
+      envelope_serial(vertical_max, vertical_min, int'(cfg.decay_h[0]), envelope_max, envelope_min, restart_column);
     endfunction
 
     // One row of a coarse level from its input samples and its own previous row
diff --git a/model/model_selftest.sv b/model/model_selftest.sv
index d431fe8..6c662be 100644
--- a/model/model_selftest.sv
+++ b/model/model_selftest.sv
@@ -58,7 +58,7 @@ module model_selftest;
                                     input bit first_line, input int dh, input int dv,
                                     input bit [15:0] start_max, input bit [15:0] start_min,
                                     output int envelope_max[], output int envelope_min[],
-                                    output bit out_of_range);
+                                    output bit out_of_range, input int restart_beat = 0);
       logic signed [17:0] decay_h;
       logic signed [17:0] decay_h2;
       logic signed [17:0] decay_v;
@@ -88,7 +88,7 @@ module model_selftest;
       decay_v = 18'(dv);
 
       for (int b = 0; b < luma.size() / 2; b++) begin
-        restart = (b == 0);
+        restart = (b == 0 || b == restart_beat);
 
         // vertical terms
         for (int half = 0; half < 2; half++) begin
@@ -395,6 +395,17 @@ module model_selftest;
           case (kind)
             0: value = random_range(0, 4095);
             1: value = level;
+            3: begin
+              // An extreme band just before each seam and texture near the other extreme after it. The
+              // texture stays clear of 0 and 4095, whose positions saturate whatever the envelopes.
+              int band = (step > 0) ? 4095 : 0;
+              if ((y >= SEAM_LINE - 7 && y < SEAM_LINE) || (x >= SEAM_COLUMN - 7 && x < SEAM_COLUMN))
+                value = band;
+              else if ((y >= SEAM_LINE && y < SEAM_LINE + 16) || (x >= SEAM_COLUMN && x < SEAM_COLUMN + 32))
+                value = ((step > 0) ? 400 : 3700) + random_range(-64, 64);
+              else
+                value = level + random_range(-noise, noise);
+            end
             default: begin
               value = level + (slope_x * x + slope_y * y) / 8 + random_range(-noise, noise);
               if (x > edge_x && y > edge_y)
@@ -454,12 +465,14 @@ module model_selftest;
           int at = y * pixels + x;
           int vmax = 16 * luma[at];
           int vmin = 16 * luma[at];
-          if (y > 0) begin
+          bit top = y == 0 || (cfg.split_quadrant && y == SEAM_LINE);
+          bit left = x == 0 || (cfg.split_quadrant && x == SEAM_COLUMN);
+          if (!top) begin
             vmax = max2(vmax, emax[at - pixels] - dv);
             vmin = min2(vmin, emin[at - pixels] + dv);
           end
-          emax[at] = (x == 0) ? vmax : max2(vmax, emax[at - 1] - dh);
-          emin[at] = (x == 0) ? vmin : min2(vmin, emin[at - 1] + dh);
+          emax[at] = left ? vmax : max2(vmax, emax[at - 1] - dh);
+          emin[at] = left ? vmin : min2(vmin, emin[at - 1] + dh);
         end
       end
 
@@ -839,7 +852,7 @@ module model_selftest;
     function void test_config();
       millpond_config cfg = new();
       millpond_config twin;
-      bit reset_ok = !cfg.enable && cfg.sim_shift == 4;
+      bit reset_ok = !cfg.enable && !cfg.split_quadrant && cfg.sim_shift == 4;
       foreach (cfg.decay_h[n])
         reset_ok &= cfg.decay_h[n] == 8'h10 && cfg.decay_v[n] == 8'h10;
       foreach (cfg.sim_table[k])
@@ -851,9 +864,252 @@ module model_selftest;
       cfg.curve[3][32] = 12'd7;
       cfg.decay_v[2] = 8'd3;
       check(twin.curve[3][32] == 12'h400 && twin.decay_v[2] == 8'h10, "copy shares storage with its source");
+      cfg.split_quadrant = 1'b1;
+      twin = cfg.copy();
+      check(twin.split_quadrant, "copy loses SPLIT_QUADRANT");
       report("configuration", "reset values and copy");
     endfunction
 
+    // Split-quadrant revision
+
+    // Unrolled loop restarted on beats 0 and 1920, against the serial form with the column seam
+    function void test_envelope_seam();
+      int lines = 0;
+      int moved = 0;
+      for (int trial = 0; trial < 120; trial++) begin
+        int pixels = 32 * random_range(121, 240);
+        int luma[];
+        int above_max[];
+        int above_min[];
+        int vertical_max[];
+        int vertical_min[];
+        int serial_max[];
+        int serial_min[];
+        int plain_max[];
+        int plain_min[];
+        int unrolled_max[];
+        int unrolled_min[];
+        int dh = pick_decay();
+        int dv = pick_decay();
+        bit first_line = (random_range(0, 3) == 0);
+        bit out_of_range;
+        bit same = 1'b1;
+        bit left_same = 1'b1;
+
+        make_line(random_range(0, 7), pixels, luma);
+        make_above(random_range(0, 3), pixels, above_max, above_min);
+        if (random_range(0, 1) == 1)
+          luma[SEAM_COLUMN - 1] = random_range(0, 1) * 4095;
+        millpond_model::vertical_terms(luma, above_max, above_min, first_line, dv, vertical_max, vertical_min);
+        millpond_model::envelope_serial(vertical_max, vertical_min, dh, serial_max, serial_min, SEAM_COLUMN);
+        millpond_model::envelope_serial(vertical_max, vertical_min, dh, plain_max, plain_min);
+        envelope_unrolled(luma, above_max, above_min, first_line, dh, dv, 16'(next_random()), 16'(next_random()),
+                          unrolled_max, unrolled_min, out_of_range, SEAM_COLUMN / 2);
+        foreach (luma[x]) begin
+          if (serial_max[x] != unrolled_max[x] || serial_min[x] != unrolled_min[x])
+            same = 1'b0;
+          if (x < SEAM_COLUMN && (serial_max[x] != plain_max[x] || serial_min[x] != plain_min[x]))
+            left_same = 1'b0;
+        end
+        if (serial_max[SEAM_COLUMN] != plain_max[SEAM_COLUMN] || serial_min[SEAM_COLUMN] != plain_min[SEAM_COLUMN])
+          moved++;
+        check(same, $sformatf("unrolled loop with the seam differs, trial %0d dh %0d dv %0d", trial, dh, dv));
+        check(!out_of_range, $sformatf("unrolled loop with the seam leaves 16 bits, trial %0d", trial));
+        check(left_same, $sformatf("the seam changed pixels left of column %0d, trial %0d", SEAM_COLUMN, trial));
+        check(serial_max[SEAM_COLUMN] == vertical_max[SEAM_COLUMN] &&
+              serial_min[SEAM_COLUMN] == vertical_min[SEAM_COLUMN],
+              $sformatf("column %0d is not its vertical term, trial %0d", SEAM_COLUMN, trial));
+        lines++;
+      end
+      check(moved > lines / 4, $sformatf("the seam moved column %0d in only %0d of %0d lines", SEAM_COLUMN, moved, lines));
+      report("envelope loop, column seam", $sformatf("%0d lines, restart on beat %0d equals the serial form",
+                                                     lines, SEAM_COLUMN / 2));
+    endfunction
+
+    // Line at the band value from band_from to band_to - 1, ground elsewhere
+    function beat_queue seam_line(int pixels, int band_from, int band_to, int band, int ground);
+      beat_queue beats;
+      for (int b = 0; b < pixels / 2; b++) begin
+        int even = (2 * b >= band_from && 2 * b < band_to) ? band : ground;
+        int odd = (2 * b + 1 >= band_from && 2 * b + 1 < band_to) ? band : ground;
+        beats.push_back(millpond_model::pack_beat(even, odd, 2048, 2048));
+      end
+      return beats;
+    endfunction
+
+    // A band just before a seam, ground after it, with the bit set and clear
+    function void test_quadrant_seam(bit column, bit bright);
+      millpond_model split_model = new(4);
+      millpond_model plain_model = new(4);
+      millpond_config cfg = new();
+      beat_queue beats_in;
+      beat_queue beats_out;
+      int pixels = column ? SEAM_COLUMN + 32 : 64;
+      int lines = column ? 2 : SEAM_LINE + 1;
+      int band = bright ? 4095 : 0;
+      int ground = bright ? 300 : 3700;
+      int decay = column ? 16 : 24;
+      int carried = bright ? 16 * band - decay : 16 * band + decay;
+      int restarted = 0;
+      int kept = 0;
+      int disturbed = 0;
+
+      cfg.enable = 1'b1;
+      cfg.decay_h[0] = 8'd16;
+      cfg.decay_v[0] = 8'd24;
+      plain_model.start_frame(cfg);
+      cfg.split_quadrant = 1'b1;
+      split_model.start_frame(cfg);
+
+      for (int y = 0; y < lines; y++) begin
+        if (column)
+          beats_in = seam_line(pixels, SEAM_COLUMN - 1, SEAM_COLUMN, band, ground);
+        else
+          beats_in = seam_line(pixels, 0, (y == SEAM_LINE - 1) ? pixels : 0, band, ground);
+        split_model.process_line(beats_in, beats_out);
+        plain_model.process_line(beats_in, beats_out);
+
+        // first envelope after the seam, restarted and carried on
+        if (column || y == SEAM_LINE) begin
+          int first = column ? SEAM_COLUMN : 0;
+          if (split_model.line_max[first] == 16 * ground && split_model.line_min[first] == 16 * ground)
+            restarted++;
+          if ((bright ? plain_model.line_max[first] : plain_model.line_min[first]) == carried)
+            kept++;
+          for (int x = 0; x < first; x++)
+            if (split_model.line_max[x] != plain_model.line_max[x] || split_model.line_min[x] != plain_model.line_min[x])
+              disturbed++;
+        end else if (split_model.line_max != plain_model.line_max || split_model.line_min != plain_model.line_min) begin
+          disturbed++;
+        end
+      end
+      check(restarted == (column ? lines : 1), $sformatf("%s seam: the first envelope after it is not the sample",
+                                                          column ? "column" : "line"));
+      check(kept == (column ? lines : 1), $sformatf("%s seam: the bit clear does not carry the band across it",
+                                                    column ? "column" : "line"));
+      check(disturbed == 0, $sformatf("%s seam: %0d envelopes before it changed", column ? "column" : "line", disturbed));
+      report($sformatf("%s seam, %s band", column ? "column" : "line", bright ? "bright" : "dark"),
+             column ? "column 3840 takes its own sample, columns before it unchanged"
+                    : "line 2160 takes nothing of line 2159, lines before it unchanged");
+    endfunction
+
+    // Settings of the base revision's model
+    function millpond_base_model_pkg::millpond_config base_config(millpond_config cfg);
+      millpond_base_model_pkg::millpond_config twin = new();
+      twin.enable = cfg.enable;
+      foreach (cfg.decay_h[level]) begin
+        twin.decay_h[level] = cfg.decay_h[level];
+        twin.decay_v[level] = cfg.decay_v[level];
+      end
+      twin.sim_shift = cfg.sim_shift;
+      foreach (cfg.sim_table[k])
+        twin.sim_table[k] = cfg.sim_table[k];
+      foreach (cfg.curve[c, k])
+        twin.curve[c][k] = cfg.curve[c][k];
+      return twin;
+    endfunction
+
+    // Patched model against the base revision's, line by line: beats, positions and every store
+    function void compare_with_base(string name, millpond_config cfg, int taps, int kind, int pixels, int lines,
+                                    bit expect_same);
+      millpond_model model = new(taps);
+      millpond_base_model_pkg::millpond_model base = new(taps);
+      int luma[];
+      int chroma[];
+      beat_queue beats_in;
+      beat_queue beats_out;
+      beat_queue base_out;
+      int beats_differ = 0;
+      int state_differs = 0;
+
+      make_frame(kind, pixels, lines, luma, chroma);
+      model.start_frame(cfg);
+      base.start_frame(base_config(cfg));
+      for (int y = 0; y < lines; y++) begin
+        frame_line(luma, chroma, pixels, y, beats_in);
+        model.process_line(beats_in, beats_out);
+        base.process_line(beats_in, base_out);
+        foreach (beats_out[b])
+          if (beats_out[b] !== base_out[b])
+            beats_differ++;
+        if (model.position_trace != base.position_trace || model.line_max != base.line_max ||
+            model.line_min != base.line_min || model.level1_max != base.level1_max ||
+            model.level1_min != base.level1_min || model.level2_max != base.level2_max ||
+            model.level2_min != base.level2_min || model.level3_max != base.level3_max ||
+            model.level3_min != base.level3_min || model.merged_max != base.merged_max ||
+            model.merged_min != base.merged_min || model.merged_luma != base.merged_luma)
+          state_differs++;
+      end
+      if (expect_same) begin
+        check(beats_differ == 0 && state_differs == 0,
+              $sformatf("%s: %0d beats and %0d lines of state differ from the base model", name, beats_differ,
+                        state_differs));
+        report(name, $sformatf("%0d x %0d, SPLIT_QUADRANT %0d, equals the base model", pixels, lines,
+                               cfg.split_quadrant));
+      end else begin
+        check(beats_differ > 0, $sformatf("%s: no beat differs from the base model, %0d lines of state do", name, state_differs));
+        report(name, $sformatf("%0d x %0d, SPLIT_QUADRANT 1, %0d beats differ from the base model", pixels, lines,
+                               beats_differ));
+      end
+    endfunction
+
+    function millpond_config split_config(bit split);
+      millpond_config cfg = random_config();
+      cfg.split_quadrant = split;
+      return cfg;
+    endfunction
+
+    // Moderate decays and no zero weight, so that a changed envelope reaches the output
+    function millpond_config seam_config();
+      millpond_config cfg = random_config();
+      cfg.split_quadrant = 1'b1;
+      foreach (cfg.decay_h[level]) begin
+        cfg.decay_h[level] = 8'(random_range(16, 96));
+        cfg.decay_v[level] = 8'(random_range(16, 96));
+      end
+      foreach (cfg.sim_table[k])
+        cfg.sim_table[k] = 8'(random_range(64, 255));
+      return cfg;
+    endfunction
+
+    function void test_base_revision();
+      // bit clear, frames that reach the seams and random frames
+      compare_with_base("bit clear, column seam", split_config(1'b0), 4, 3, SEAM_COLUMN + 32, 20, 1'b1);
+      compare_with_base("bit clear, full width", split_config(1'b0), 6, 2, 7680, 9, 1'b1);
+      compare_with_base("bit clear, line seam", split_config(1'b0), 4, 3, 32, SEAM_LINE + 16, 1'b1);
+      for (int trial = 0; trial < 12; trial++)
+        compare_with_base($sformatf("bit clear, random %0d", trial), split_config(1'b0), 2 + 2 * random_range(0, 2),
+                          random_range(0, 3), 32 * random_range(1, 32), random_range(1, 40), 1'b1);
+
+      // bit set, seams outside the frame
+      compare_with_base("bit set, 3840 wide", split_config(1'b1), 4, 3, SEAM_COLUMN, 12, 1'b1);
+      compare_with_base("bit set, 2160 lines", split_config(1'b1), 4, 3, 32, SEAM_LINE, 1'b1);
+      for (int trial = 0; trial < 6; trial++)
+        compare_with_base($sformatf("bit set, random %0d", trial), split_config(1'b1), 4, random_range(0, 3),
+                          32 * random_range(1, 32), random_range(1, 40), 1'b1);
+
+      // bit set, seams inside
+      for (int trial = 0; trial < 2; trial++) begin
+        compare_with_base($sformatf("bit set, column seam %0d", trial), seam_config(), 4, 3, SEAM_COLUMN + 32, 20, 1'b0);
+        compare_with_base($sformatf("bit set, line seam %0d", trial), seam_config(), 4, 3, 32, SEAM_LINE + 16, 1'b0);
+      end
+    endfunction
+
+    function void test_seam_frames();
+      millpond_config cfg = random_config();
+      cfg.split_quadrant = 1'b1;
+      run_frame("frame, column seam", cfg, 4, 3, SEAM_COLUMN + 32, 20);
+      cfg = random_config();
+      cfg.split_quadrant = 1'b1;
+      run_frame("frame, column seam 6 taps", cfg, 6, 3, 4096, 17);
+      cfg = random_config();
+      cfg.split_quadrant = 1'b1;
+      run_frame("frame, line seam", cfg, 4, 3, 32, SEAM_LINE + 16);
+      cfg = random_config();
+      cfg.split_quadrant = 1'b1;
+      run_frame("frame, both seams", cfg, 4, 3, SEAM_COLUMN + 32, SEAM_LINE + 8);
+    endfunction
+
     function void run();
       test_config();
       test_envelope_loop();
@@ -866,6 +1122,13 @@ module model_selftest;
       test_line_seam(1'b0);
       test_identities();
       test_frames();
+      test_envelope_seam();
+      test_quadrant_seam(1'b1, 1'b1);
+      test_quadrant_seam(1'b1, 1'b0);
+      test_quadrant_seam(1'b0, 1'b1);
+      test_quadrant_seam(1'b0, 1'b0);
+      test_base_revision();
+      test_seam_frames();
 
       $display("%0d checks, %0d failed", checks, failures);
       if (failures == 0) begin
