diff --git a/tb/millpond_tb_pkg.sv b/tb/millpond_tb_pkg.sv
index fdc9a69..0861615 100644
--- a/tb/millpond_tb_pkg.sv
+++ b/tb/millpond_tb_pkg.sv
@@ -32,7 +32,7 @@ package millpond_tb_pkg;
   // Bits that a read returns of a working register
   function automatic bit [31:0] register_mask(bit [7:0] address);
     if (address == ADDR_CONTROL)
-      return 32'h1;
+      return 32'h3;
     if (address >= ADDR_DECAY && address < ADDR_DECAY + 4)
       return 32'hFFFF;
     if (address == ADDR_SIM_SHIFT)
@@ -138,6 +138,10 @@ package millpond_tb_pkg;
   localparam int PICTURE_DETAIL = 5;
   localparam int PICTURE_COUNT = 6;
 
+  // quadrant seam pictures, never drawn at random
+  localparam int PICTURE_SEAM_BRIGHT = 6;
+  localparam int PICTURE_SEAM_DARK = 7;
+
   function automatic int hash(int x, int y, int seed);
     bit [31:0] h = x * 32'h9E37_79B1 ^ y * 32'h85EB_CA77 ^ seed * 32'hC2B2_AE3D;
     h ^= h >> 15;
@@ -170,6 +174,7 @@ package millpond_tb_pkg;
     static function millpond_config config_from_registers(bit [31:0] registers[256]);
       millpond_config settings = new();
       settings.enable = registers[ADDR_CONTROL][0];
+      settings.split_quadrant = registers[ADDR_CONTROL][1];
       for (int level = 0; level < 4; level++) begin
         settings.decay_h[level] = registers[ADDR_DECAY + level][7:0];
         settings.decay_v[level] = registers[ADDR_DECAY + level][15:8];
@@ -185,7 +190,7 @@ package millpond_tb_pkg;
     endfunction
 
     static function void registers_from_config(millpond_config settings, ref bit [31:0] registers[256]);
-      registers[ADDR_CONTROL] = {31'd0, settings.enable};
+      registers[ADDR_CONTROL] = {30'd0, settings.split_quadrant, settings.enable};
       for (int level = 0; level < 4; level++)
         registers[ADDR_DECAY + level] = {16'd0, settings.decay_v[level], settings.decay_h[level]};
       registers[ADDR_SIM_SHIFT] = {28'd0, settings.sim_shift};
@@ -281,6 +286,17 @@ package millpond_tb_pkg;
             return bright_end ? 0 : 4095;
           return clip(level + hash(x, y, seed) % 64 - 32);
         end
+        PICTURE_SEAM_BRIGHT, PICTURE_SEAM_DARK: begin
+          // An extreme band just before each seam, texture near the other extreme just after it. The
+          // band stops short of column 3832 and line 2152, whose coarse samples would carry it across.
+          bit bright = kind == PICTURE_SEAM_BRIGHT;
+          int band_width = 1 + (y + seed) % 7;
+          if ((y >= SEAM_LINE - 7 && y < SEAM_LINE) || (x >= SEAM_COLUMN - band_width && x < SEAM_COLUMN))
+            return bright ? 4095 : 0;
+          if ((y >= SEAM_LINE && y < SEAM_LINE + 16) || (x >= SEAM_COLUMN && x < SEAM_COLUMN + 32))
+            return clip((bright ? 400 : 3700) + hash(x, y, seed) % 128 - 64);
+          return clip(level + hash(x, y, seed) % 256 - 128);
+        end
         PICTURE_DETAIL: begin
           // detail between the coarse sample points, invisible to the pyramid when decays are large
           if ((x % 8) == 4 && (y % 8) == 4)
diff --git a/tb/millpond_tb.sv b/tb/millpond_tb.sv
index 927f1e5..b6afd0d 100644
--- a/tb/millpond_tb.sv
+++ b/tb/millpond_tb.sv
@@ -191,9 +191,10 @@ module millpond_tb;
       pix_dropping = 1'b1;
       live_frame = -1;
       idle_run = 1000;
-      if (shadow != null && shadow.enable) begin
+      if (shadow != null && (shadow.enable || shadow.split_quadrant)) begin
         shadow = shadow.copy();
         shadow.enable = 1'b0;
+        shadow.split_quadrant = 1'b0;
       end
       if (s_axis_tvalid === 1'b1)
         beats_dropped++;
@@ -543,6 +544,12 @@ module millpond_tb;
   int frame_start_holds = 0;
   bit raster_error_expected = 1'b0;
 
+  // A twin of the frame's model with SPLIT_QUADRANT inverted counts the beats that tell the two settings apart.
+  bit twin_on = 1'b0;
+  millpond_model twin;
+  int twin_beats[int];
+  bit frame_split[int];
+
   task automatic drive(bit valid, logic [47:0] data, bit user, bit last, beat_info_t info);
     @(negedge pix_clk);
     s_axis_tvalid = valid;
@@ -590,6 +597,13 @@ module millpond_tb;
     frame_alive[frame_count] = MAX_CANDIDATES'((1 << frame_configs.size()) - 1);
     foreach (frame_configs[i])
       models[i].start_frame(frame_configs[i]);
+    frame_split[frame_count] = frame_configs[0].split_quadrant;
+    if (twin_on) begin
+      millpond_config inverted = frame_configs[0].copy();
+      inverted.split_quadrant = !inverted.split_quadrant;
+      twin.start_frame(inverted);
+      twin_beats[frame_count] = 0;
+    end
     frame_tracked = 1'b1;
     line_in_frame = 0;
     frame_width = width;
@@ -610,6 +624,13 @@ module millpond_tb;
       foreach (frame_configs[i])
         models[i].process_line(beats, outputs[i]);
       lines_checked++;
+      if (twin_on) begin
+        beat_queue twin_outputs;
+        twin.process_line(beats, twin_outputs);
+        foreach (twin_outputs[b])
+          if (twin_outputs[b] !== outputs[0][b])
+            twin_beats[frame_count]++;
+      end
     end
     info.check = frame_tracked;
     info.frame = frame_count;
@@ -778,6 +799,7 @@ module millpond_tb;
   task automatic test_workload();
     millpond_config first = scene_config(dice);
     millpond_config second = scene_config(dice);
+    int frames_before = frame_count;
     realtime start;
     realtime stop;
     commit_config(first);
@@ -790,9 +812,9 @@ module millpond_tb;
         stop = $realtime;
       end
       begin
-        wait (frame_count >= 1);
+        wait (frame_count >= frames_before + 1);
         wait_commit_done();
-        wait (frame_count >= 2);
+        wait (frame_count >= frames_before + 2);
         commit_config(second);
         wait_commit_done();
       end
@@ -1121,6 +1143,7 @@ module millpond_tb;
     millpond_config first = scene_config(dice);
     millpond_config settings;
     bit [7:0] knot = curve_address(LUMA_LIFT, 16);
+    int frames_before = frame_count;
     commit_config(first);
     cfg_done = 1'b0;
     fork
@@ -1134,9 +1157,9 @@ module millpond_tb;
       end
       begin
         longint fall;
-        wait (frame_count >= 1);
+        wait (frame_count >= frames_before + 1);
         wait_commit_done();
-        wait (frame_count >= 2);
+        wait (frame_count >= frames_before + 2);
 
         // a pending commit and a sticky flag, both for the reset to clear
         csr_write(8'h07, 32'h2222);
@@ -1517,6 +1540,226 @@ module millpond_tb;
     settle_and_expect_status("STATUS after dice frames");
   endtask
 
+  // Split-quadrant revision
+
+  // Moderate full-resolution decays, so that a band near a seam reaches the coarse samples
+  function automatic millpond_config seam_settings(bit split);
+    millpond_config settings = scene_config(dice);
+    settings.split_quadrant = split;
+    settings.decay_h[0] = 8'd24;
+    settings.decay_v[0] = 8'd40;
+    return settings;
+  endfunction
+
+  function automatic millpond_config with_split(millpond_config settings, bit split);
+    millpond_config changed = settings.copy();
+    changed.split_quadrant = split;
+    return changed;
+  endfunction
+
+  // The setting the latest frame ran with, and whether the other one would have changed its beats
+  function automatic void expect_seam(bit split, bit visible, string what);
+    int frame = frame_count;
+    check(frame_split[frame] == split, $sformatf("%s: frame %0d ran with SPLIT_QUADRANT %0d, not %0d", what, frame,
+                                                 frame_split[frame], split));
+    if (visible)
+      check(twin_beats[frame] > 0, $sformatf("%s: frame %0d gives the same beats with SPLIT_QUADRANT set and clear",
+                                             what, frame));
+    else
+      check(twin_beats[frame] == 0, $sformatf("%s: frame %0d has its seams outside, yet SPLIT_QUADRANT changes %0d beats",
+                                              what, frame, twin_beats[frame]));
+    $display("frame %0d, %s: SPLIT_QUADRANT %0d, %0d beats change with it inverted", frame, what, split,
+             twin_beats[frame]);
+  endfunction
+
+  // Commit raised once a given frame has reached a given line
+  task automatic commit_at_line(millpond_config settings, int frame, int line);
+    wait (frame_count == frame && line_in_frame >= line);
+    commit_config(settings);
+  endtask
+
+  task automatic test_split_columns();
+    millpond_config settings = seam_settings(1'b1);
+    twin_on = 1'b1;
+    commit_config(settings);
+
+    // bright just left of column 3840 and dark right of it, then the reverse
+    send_frame(3872, 18, PICTURE_SEAM_BRIGHT, 150, 1800, MIN_GAP);
+    expect_seam(1'b1, 1'b1, "3872 x 18, bright left of the seam");
+    wait_commit_done();
+    send_frame(3872, 18, PICTURE_SEAM_DARK, 151, 2300, MIN_GAP);
+    expect_seam(1'b1, 1'b1, "3872 x 18, dark left of the seam");
+    send_frame(4096, 17, PICTURE_SEAM_BRIGHT, 152, 2048, MIN_GAP);
+    expect_seam(1'b1, 1'b1, "4096 x 17, bright left of the seam");
+    send_frame(7680, 9, PICTURE_SEAM_DARK, 153, 2048, MIN_GAP);
+    expect_seam(1'b1, 1'b1, "7680 x 9, dark left of the seam");
+
+    // the seam just outside the frame
+    send_frame(3840, 10, PICTURE_SEAM_BRIGHT, 154, 1800, MIN_GAP);
+    expect_seam(1'b1, 1'b0, "3840 x 10, seam outside");
+
+    // the same pictures with the bit clear, as the base revision
+    commit_config(with_split(settings, 1'b0));
+    send_frame(3872, 18, PICTURE_SEAM_BRIGHT, 150, 1800, MIN_GAP);
+    expect_seam(1'b0, 1'b1, "3872 x 18, bright left of the seam, bit clear");
+    wait_commit_done();
+    send_frame(3872, 18, PICTURE_SEAM_DARK, 151, 2300, MIN_GAP);
+    expect_seam(1'b0, 1'b1, "3872 x 18, dark left of the seam, bit clear");
+    twin_on = 1'b0;
+    drain();
+    settle_and_expect_status("STATUS after the column seam frames");
+  endtask
+
+  task automatic test_split_lines();
+    millpond_config settings = seam_settings(1'b1);
+    int start;
+    twin_on = 1'b1;
+    commit_config(settings);
+
+    // Bright above line 2160, dark below. A commit that clears the bit arrives on line 2100 and must
+    // wait for the next frame start.
+    start = frame_count;
+    fork
+      send_frame(32, 2176, PICTURE_SEAM_BRIGHT, 140, 2048, MIN_GAP);
+      commit_at_line(with_split(settings, 1'b0), start + 1, 2100);
+    join
+    expect_seam(1'b1, 1'b1, "32 x 2176, bright above the seam, cleared in mid-frame");
+
+    // the reverse, run with the bit clear, and set again in mid-frame
+    fork
+      send_frame(32, 2176, PICTURE_SEAM_DARK, 141, 2048, MIN_GAP);
+      commit_at_line(settings, start + 2, 2150);
+    join
+    expect_seam(1'b0, 1'b1, "32 x 2176, dark above the seam, set in mid-frame");
+    send_frame(3872, 4, PICTURE_SEAM_BRIGHT, 142, 1800, MIN_GAP);
+    expect_seam(1'b1, 1'b1, "3872 x 4, the frame after the commit");
+    wait_commit_done();
+
+    // the seam just below the frame
+    send_frame(32, 2160, PICTURE_SEAM_BRIGHT, 143, 2048, MIN_GAP);
+    expect_seam(1'b1, 1'b0, "32 x 2160, seam outside");
+    twin_on = 1'b0;
+    drain();
+    settle_and_expect_status("STATUS after the line seam frames");
+  endtask
+
+  task automatic test_split_control();
+    millpond_config settings = seam_settings(1'b1);
+    millpond_config cleared = with_split(settings, 1'b0);
+    millpond_config passing = settings.copy();
+    int start;
+
+    // CONTROL reads both bits back
+    csr_write(ADDR_CONTROL, 32'h2);
+    csr_expect(ADDR_CONTROL, 32'h2, "CONTROL with SPLIT_QUADRANT alone");
+    csr_write(ADDR_CONTROL, 32'hFFFF_FFFE);
+    csr_expect(ADDR_CONTROL, 32'h2, "CONTROL written with ones but bit 0");
+    csr_write(ADDR_CONTROL, 32'h3);
+    csr_expect(ADDR_CONTROL, 32'h3, "CONTROL with both bits");
+    csr_write(ADDR_CONTROL, 32'h1);
+    csr_expect(ADDR_CONTROL, 32'h1, "CONTROL with ENABLE alone");
+
+    twin_on = 1'b1;
+    commit_config(settings);
+    send_frame(3872, 4, PICTURE_SEAM_BRIGHT, 160, 1800, MIN_GAP);
+    expect_seam(1'b1, 1'b1, "set and committed");
+    wait_commit_done();
+    csr_expect(ADDR_CONTROL, 32'h3, "CONTROL after the commit");
+
+    // a write without a commit changes nothing
+    csr_write(ADDR_CONTROL, 32'h1);
+    send_frame(3872, 4, PICTURE_SEAM_DARK, 161, 2300, MIN_GAP);
+    expect_seam(1'b1, 1'b1, "cleared but not committed");
+
+    // a commit in mid-frame waits for the next frame start, in both directions
+    start = frame_count;
+    fork
+      send_frame(3872, 4, PICTURE_SEAM_BRIGHT, 162, 1800, MIN_GAP);
+      commit_at_line(cleared, start + 1, 1);
+    join
+    expect_seam(1'b1, 1'b1, "cleared in mid-frame");
+    send_frame(3872, 4, PICTURE_SEAM_DARK, 163, 2300, MIN_GAP);
+    expect_seam(1'b0, 1'b1, "the frame after the clearing commit");
+    wait_commit_done();
+    start = frame_count;
+    fork
+      send_frame(3872, 4, PICTURE_SEAM_DARK, 164, 2300, MIN_GAP);
+      commit_at_line(settings, start + 1, 2);
+    join
+    expect_seam(1'b0, 1'b1, "set in mid-frame");
+    send_frame(3872, 4, PICTURE_SEAM_BRIGHT, 165, 1800, MIN_GAP);
+    expect_seam(1'b1, 1'b1, "the frame after the setting commit");
+    wait_commit_done();
+
+    // SPLIT_QUADRANT without ENABLE passes the video through
+    passing.enable = 1'b0;
+    commit_config(passing);
+    send_frame(3872, 4, PICTURE_SEAM_BRIGHT, 166, 1800, MIN_GAP);
+    expect_seam(1'b1, 1'b0, "pass-through");
+    wait_commit_done();
+
+    // a write while a commit is pending leaves the bit alone
+    commit_config(settings);
+    csr_write(ADDR_CONTROL, 32'h1);
+    csr_expect(ADDR_CONTROL, 32'h3, "CONTROL written while a commit is pending");
+    expect_status(2'b01, "STATUS after a write to CONTROL while pending");
+    csr_write(ADDR_STATUS, 32'h1);
+    send_frame(3872, 4, PICTURE_SEAM_DARK, 167, 2300, MIN_GAP);
+    expect_seam(1'b1, 1'b1, "after the write while pending");
+    wait_commit_done();
+
+    // A pix reset clears the shadow with ENABLE, so the next frame passes through. Committed again,
+    // the working bit returns.
+    send_frame(3872, 2, PICTURE_SEAM_BRIGHT, 168, 1800, MIN_GAP);
+    drive_through_pix_reset(picture_line(PICTURE_SEAM_BRIGHT, 3872, 2, 168, 1800), 2, pix_cycle + 300);
+    send_frame(3872, 4, PICTURE_SEAM_BRIGHT, 169, 1800, MIN_GAP);
+    expect_seam(1'b0, 1'b0, "after a pix reset");
+    csr_expect(ADDR_CONTROL, 32'h3, "CONTROL working copy after a pix reset");
+    commit_config(settings);
+    send_frame(3872, 4, PICTURE_SEAM_DARK, 170, 2300, MIN_GAP);
+    expect_seam(1'b1, 1'b1, "committed again after the pix reset");
+    wait_commit_done();
+
+    // a commit pending across a pix reset loads the bit at the next frame start
+    commit_config(cleared);
+    idle(20);
+    pix_reset_pulse(4);
+    idle(40);
+    csr_expect(ADDR_COMMIT, 32'h1, "COMMIT across a pix reset");
+    send_frame(3872, 4, PICTURE_SEAM_BRIGHT, 171, 1800, MIN_GAP);
+    expect_seam(1'b0, 1'b1, "commit pending across a pix reset");
+    wait_commit_done();
+    commit_config(settings);
+    idle(20);
+    pix_reset_pulse(4);
+    idle(40);
+    send_frame(3872, 4, PICTURE_SEAM_DARK, 172, 2300, MIN_GAP);
+    expect_seam(1'b1, 1'b1, "setting commit pending across a pix reset");
+    wait_commit_done();
+
+    // a cfg reset clears the working bit and leaves the shadow
+    cfg_reset_pulse(4);
+    repeat (SYNC_STAGES + 1) @(negedge cfg_clk);
+    csr_expect(ADDR_CONTROL, 32'h0, "CONTROL after a cfg reset");
+    send_frame(3872, 4, PICTURE_SEAM_BRIGHT, 173, 1800, MIN_GAP);
+    expect_seam(1'b1, 1'b1, "after a cfg reset");
+    twin_on = 1'b0;
+    drain();
+    settle_and_expect_status("STATUS after the SPLIT_QUADRANT control sequence");
+  endtask
+
+  // One frame across both seams, so that pixel 3840 of line 2160 restarts both ways
+  task automatic test_split_corner();
+    twin_on = 1'b1;
+    commit_config(seam_settings(1'b1));
+    send_frame(3872, 2168, PICTURE_SEAM_BRIGHT, 180, 1800, MIN_GAP);
+    expect_seam(1'b1, 1'b1, "3872 x 2168, both seams");
+    wait_commit_done();
+    twin_on = 1'b0;
+    drain();
+    settle_and_expect_status("STATUS after the frame across both seams");
+  endtask
+
   // Run
   task automatic finish_run();
     $display("%s: %0d frames, %0d lines against the model, %0d beats compared (%0d changed by the model), %0d dropped",
@@ -1547,47 +1790,84 @@ module millpond_tb;
       $error("%0d checks failed", checks_failed);
   end
 
+  // A run takes a comma-separated list of tests. Each draws from dice seeded as it would be alone.
+  typedef string name_queue[$];
+
+  function automatic name_queue test_list(string list);
+    name_queue names;
+    int from = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        names.push_back(list.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
+    return names;
+  endfunction
+
   initial begin
+    string list;
+    name_queue names;
     int seed;
-    int salt;
     seed = 1;
-    salt = 0;
-    void'($value$plusargs("test=%s", test_name));
+    list = test_name;
+    void'($value$plusargs("test=%s", list));
     void'($value$plusargs("seed=%d", seed));
-    for (int i = 0; i < test_name.len(); i++)
-      salt = salt * 31 + test_name[i];
-    dice = new(64'(seed) << 32 | 64'(unsigned'(salt)));
+    names = test_list(list);
     foreach (models[i])
       models[i] = new(COARSE_TAPS);
-    $display("test %s, seed %0d, pix_clk %0.4f ns, cfg_clk %0.1f ns", test_name, seed, pix_period, cfg_period);
-
-    power_up(test_name == "resets");
-    case (test_name)
-      "workload": test_workload();
-      "edges": test_edges();
-      "extremes": test_extremes();
-      "commit": test_commit();
-      "pix_reset": test_pix_reset();
-      "cfg_reset": test_cfg_reset();
-      "resets": test_resets();
-      "commit_pix_reset": test_commit_pix_reset();
-      "cfg_reset_pix_stopped": test_cfg_reset_pix_stopped();
-      "power_up_resets": test_power_up_resets();
-      "power_up_cfg_stopped": test_power_up_cfg_stopped();
-      "raster": test_raster();
-      "wide": test_wide();
-      "tall": test_tall();
-      "random": test_random();
-      default: report_failure($sformatf("no test named %s", test_name));
-    endcase
-    drain();
+    twin = new(COARSE_TAPS);
+    $display("test %s, seed %0d, pix_clk %0.4f ns, cfg_clk %0.1f ns", list, seed, pix_period, cfg_period);
+
+    power_up(names[0] == "resets");
+    foreach (names[n]) begin
+      // The salt is cleared by an assignment, because an initializer in a static block runs only once and
+      // would leave each later test of a list with the salt of the test before it.
+      int salt;
+      salt = 0;
+      test_name = names[n];
+      for (int i = 0; i < test_name.len(); i++)
+        salt = salt * 31 + test_name[i];
+      dice = new(64'(seed) << 32 | 64'(unsigned'(salt)));
+      case (test_name)
+        "workload": test_workload();
+        "edges": test_edges();
+        "extremes": test_extremes();
+        "commit": test_commit();
+        "pix_reset": test_pix_reset();
+        "cfg_reset": test_cfg_reset();
+        "resets": test_resets();
+        "commit_pix_reset": test_commit_pix_reset();
+        "cfg_reset_pix_stopped": test_cfg_reset_pix_stopped();
+        "power_up_resets": test_power_up_resets();
+        "power_up_cfg_stopped": test_power_up_cfg_stopped();
+        "raster": test_raster();
+        "wide": test_wide();
+        "tall": test_tall();
+        "random": test_random();
+        "split_columns": test_split_columns();
+        "split_lines": test_split_lines();
+        "split_control": test_split_control();
+        "split_corner": test_split_corner();
+        default: report_failure($sformatf("no test named %s", test_name));
+      endcase
+      drain();
+    end
+    test_name = list;
     finish_run();
   end
 
-  // watchdog
+  // Watchdog, 2 ms a test and 5 ms for the frame across both seams
   initial begin
-    #2ms;
-    report_failure("watchdog: the run did not end within 2 ms");
+    string list = "workload";
+    name_queue names;
+    int limit_ms = 0;
+    void'($value$plusargs("test=%s", list));
+    names = test_list(list);
+    foreach (names[n])
+      limit_ms += (names[n] == "split_corner") ? 5 : 2;
+    repeat (limit_ms) #1ms;
+    report_failure($sformatf("watchdog: the run did not end within %0d ms", limit_ms));
     finish_run();
   end
 
