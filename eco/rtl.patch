diff --git a/rtl/envelope.sv b/rtl/envelope.sv
--- a/rtl/envelope.sv
+++ b/rtl/envelope.sv
@@ -13,6 +13,7 @@ module envelope #(
   input  logic        beat_valid,
   input  logic [11:0] beat_index,
   input  logic [12:0] line_index,
+  input  logic        split_quadrant,
   input  logic [11:0] luma_even,
   input  logic [11:0] luma_odd,
   input  logic [7:0]  decay_h,
@@ -58,12 +59,22 @@ module envelope #(
   end
 
   // restart terms
+  // With split-quadrant delivery the envelopes also restart at the middle
+  // column, beat LINE_PIXELS / 4, and on line LINE_PIXELS * 9 / 32: column 3840
+  // (beat 1920) and line 2160 at the longest line of 7680 pixels, column 1920
+  // (beat 960) and line 1080 at 3840. The shadow holds still while a frame's
+  // beats pass, since the frame gap is longer than the pixel path.
+  localparam int SEAM_BEAT_INDEX = LINE_PIXELS / 4;
+  localparam int SEAM_LINE_INDEX = LINE_PIXELS * 9 / 32;
+  localparam logic [11:0] SEAM_BEAT = SEAM_BEAT_INDEX[11:0];
+  localparam logic [12:0] SEAM_LINE = SEAM_LINE_INDEX[12:0];
+
   logic first_line;
   logic restart;
 
   always_ff @(posedge clk) begin
-    first_line <= line_stage[4] == '0;
-    restart <= beat_stage[6] == '0;
+    first_line <= (line_stage[4] == '0) | (split_quadrant & (line_stage[4] == SEAM_LINE));
+    restart <= (beat_stage[6] == '0) | (split_quadrant & (beat_stage[6] == SEAM_BEAT));
   end
 
   // line store
diff --git a/rtl/millpond_shr.sv b/rtl/millpond_shr.sv
--- a/rtl/millpond_shr.sv
+++ b/rtl/millpond_shr.sv
@@ -74,6 +74,7 @@ module millpond_shr #(
   logic        raster_error;
   logic        shadow_load;
   logic        enable;
+  logic        split_quadrant;
 
   register_port #(
     .BLOCK_ID (BLOCK_ID)
@@ -96,7 +97,8 @@ module millpond_shr #(
     .frame_start    (frame_start),
     .raster_error   (raster_error),
     .shadow_load    (shadow_load),
-    .enable         (enable)
+    .enable         (enable),
+    .split_quadrant (split_quadrant)
   );
 
   logic [3:0][7:0] decay_h;
@@ -178,6 +180,7 @@ module millpond_shr #(
     .beat_valid     (beat_valid),
     .beat_index     (beat_index),
     .line_index     (line_index),
+    .split_quadrant (split_quadrant),
     .luma_even      (luma_even),
     .luma_odd       (luma_odd),
     .decay_h        (decay_h[0]),
diff --git a/rtl/register_port.sv b/rtl/register_port.sv
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -27,7 +27,8 @@ module register_port #(
   input  logic        frame_start,
   input  logic        raster_error,
   output logic        shadow_load,
-  output logic        enable
+  output logic        enable,
+  output logic        split_quadrant
 );
 
   localparam logic [7:0] ID_ADDRESS = 8'h00;
@@ -90,14 +91,17 @@ module register_port #(
   assign cfg_write_data = csr_wdata;
   assign write_while_pending = write & shadowed & commit_pending;
 
-  // CONTROL
+  // CONTROL: [0] ENABLE, [1] SPLIT_QUADRANT
   logic control_working;
+  logic split_working;
 
   always_ff @(posedge cfg_clk) begin
     if (cfg_clear) begin
       control_working <= 1'b0;
+      split_working <= 1'b0;
     end else if (cfg_write && csr_addr == CONTROL_ADDRESS) begin
       control_working <= csr_wdata[0];
+      split_working <= csr_wdata[1];
     end
   end
 
@@ -147,18 +151,22 @@ module register_port #(
     .q     (commit_acknowledge_cfg)
   );
 
-  // CONTROL shadow, pass-through after a pix reset
+  // CONTROL shadow, pass-through and no split after a pix reset
   logic control_shadow;
+  logic split_shadow;
 
   always_ff @(posedge pix_clk) begin
     if (pix_reset) begin
       control_shadow <= 1'b0;
+      split_shadow <= 1'b0;
     end else if (shadow_load) begin
       control_shadow <= control_working;
+      split_shadow <= split_working;
     end
   end
 
   assign enable = control_shadow;
+  assign split_quadrant = split_shadow;
 
   // raster error, pix side
   logic error_request;
@@ -239,7 +247,7 @@ module register_port #(
     if (access) begin
       case (csr_addr)
         ID_ADDRESS:      csr_rdata <= BLOCK_ID;
-        CONTROL_ADDRESS: csr_rdata <= {31'h0, control_working};
+        CONTROL_ADDRESS: csr_rdata <= {30'h0, split_working, control_working};
         COMMIT_ADDRESS:  csr_rdata <= {31'h0, commit_pending};
         STATUS_ADDRESS:  csr_rdata <= {30'h0, raster_flag, pending_flag};
         default:         csr_rdata <= cfg_read_data;
