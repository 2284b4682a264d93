diff --git a/rtl/pzr.v b/rtl/pzr.v
index 2bf346d..7b8c598 100644
--- a/rtl/pzr.v
+++ b/rtl/pzr.v
@@ -69,6 +69,7 @@ module pzr #(
     wire [8:0]  stage_peak_cut;
     wire [8:0]  stage_tolerance;
     wire [10:0] stage_margin;
+    wire        stage_needs_core;
     wire [9:0]  stage_core_cut;
     wire [6:0]  stage_delay;
     wire [7:0]  stage_link_mask;
@@ -78,6 +79,7 @@ module pzr #(
     wire [8:0]  cfg_peak_cut;
     wire [8:0]  cfg_tolerance;
     wire [10:0] cfg_margin;
+    wire        cfg_needs_core;
     wire [9:0]  cfg_core_cut;
     wire [6:0]  cfg_delay;
     wire [7:0]  cfg_link_mask;
@@ -257,6 +259,7 @@ module pzr #(
         .cfg_track     (cfg_track),
         .cfg_tolerance (cfg_tolerance),
         .cfg_margin    (cfg_margin),
+        .cfg_needs_core (cfg_needs_core),
         .cfg_core_cut  (cfg_core_cut),
         .s5_x_list     (s5_x_list),
         .s5_y_list     (s5_y_list),
@@ -303,6 +306,7 @@ module pzr #(
         .stage_peak_cut  (stage_peak_cut),
         .stage_tolerance (stage_tolerance),
         .stage_margin    (stage_margin),
+        .stage_needs_core (stage_needs_core),
         .stage_core_cut  (stage_core_cut),
         .stage_delay     (stage_delay),
         .stage_link_mask (stage_link_mask),
@@ -316,6 +320,7 @@ module pzr #(
         .cfg_peak_cut    (cfg_peak_cut),
         .cfg_tolerance   (cfg_tolerance),
         .cfg_margin      (cfg_margin),
+        .cfg_needs_core  (cfg_needs_core),
         .cfg_core_cut    (cfg_core_cut),
         .cfg_delay       (cfg_delay),
         .cfg_link_mask   (cfg_link_mask),
@@ -371,6 +376,7 @@ module pzr #(
         .stage_peak_cut   (stage_peak_cut),
         .stage_tolerance  (stage_tolerance),
         .stage_margin     (stage_margin),
+        .stage_needs_core (stage_needs_core),
         .stage_core_cut   (stage_core_cut),
         .stage_delay      (stage_delay),
         .stage_link_mask  (stage_link_mask),
diff --git a/rtl/pzr_axi_regs.v b/rtl/pzr_axi_regs.v
index 876b64c..7f76b74 100644
--- a/rtl/pzr_axi_regs.v
+++ b/rtl/pzr_axi_regs.v
@@ -30,6 +30,7 @@ module pzr_axi_regs (
     output reg  [8:0]  stage_peak_cut,
     output reg  [8:0]  stage_tolerance,
     output reg  [10:0] stage_margin,
+    output reg         stage_needs_core,
     output reg  [9:0]  stage_core_cut,
     output reg  [6:0]  stage_delay,
     output reg  [7:0]  stage_link_mask,
@@ -254,11 +255,14 @@ module pzr_axi_regs (
     always @(posedge margin_clk) begin
         if (rst) begin
             stage_margin <= 11'd16;
+            stage_needs_core <= 1'b0;
         end else begin
             if (write_low)
                 stage_margin[7:0] <= write_data_q[7:0];
-            if (write_high)
+            if (write_high) begin
                 stage_margin[10:8] <= write_data_q[10:8];
+                stage_needs_core <= write_data_q[11];
+            end
         end
     end
 
@@ -296,7 +300,7 @@ module pzr_axi_regs (
             6'd1: read_value = {16'd0, stage_thr_y, stage_thr_x};
             6'd2: read_value = {23'd0, stage_peak_cut};
             6'd3: read_value = {23'd0, stage_tolerance};
-            6'd4: read_value = {21'd0, stage_margin};
+            6'd4: read_value = {20'd0, stage_needs_core, stage_margin};
             6'd5: read_value = {22'd0, stage_core_cut};
             6'd6: read_value = {25'd0, stage_delay};
             6'd7: read_value = {28'd0, commit_req, filled, synced, sync_error};
diff --git a/rtl/pzr_core_config.v b/rtl/pzr_core_config.v
index 0f415cd..2e12573 100644
--- a/rtl/pzr_core_config.v
+++ b/rtl/pzr_core_config.v
@@ -7,6 +7,7 @@ module pzr_core_config (
     input  wire [8:0]  stage_peak_cut,
     input  wire [8:0]  stage_tolerance,
     input  wire [10:0] stage_margin,
+    input  wire        stage_needs_core,
     input  wire [9:0]  stage_core_cut,
     input  wire [6:0]  stage_delay,
     input  wire [7:0]  stage_link_mask,
@@ -20,6 +21,7 @@ module pzr_core_config (
     output reg  [8:0]  cfg_peak_cut,
     output reg  [8:0]  cfg_tolerance,
     output reg  [10:0] cfg_margin,
+    output reg         cfg_needs_core,
     output reg  [9:0]  cfg_core_cut,
     output reg  [6:0]  cfg_delay,
     output reg  [7:0]  cfg_link_mask,
@@ -51,6 +53,7 @@ module pzr_core_config (
             cfg_peak_cut <= 9'd12;
             cfg_tolerance <= 9'd32;
             cfg_margin <= 11'd16;
+            cfg_needs_core <= 1'b0;
             cfg_core_cut <= 10'd40;
             cfg_delay <= 7'd0;
             cfg_link_mask <= 8'd0;
@@ -60,6 +63,7 @@ module pzr_core_config (
             cfg_peak_cut <= stage_peak_cut;
             cfg_tolerance <= stage_tolerance;
             cfg_margin <= stage_margin;
+            cfg_needs_core <= stage_needs_core;
             cfg_core_cut <= stage_core_cut;
             cfg_delay <= stage_delay;
             cfg_link_mask <= stage_link_mask;
diff --git a/rtl/pzr_pairing.v b/rtl/pzr_pairing.v
index 51c504b..f7d6cdc 100644
--- a/rtl/pzr_pairing.v
+++ b/rtl/pzr_pairing.v
@@ -8,6 +8,7 @@ module pzr_pairing #(
     input  wire                       cfg_track,
     input  wire [8:0]                 cfg_tolerance,
     input  wire [10:0]                cfg_margin,
+    input  wire                       cfg_needs_core,
     input  wire [9:0]                 cfg_core_cut,
     input  wire [17*PEAK_SLOTS-1:0]   s5_x_list,
     input  wire [17*PEAK_SLOTS-1:0]   s5_y_list,
@@ -277,16 +278,19 @@ module pzr_pairing #(
 
     reg [8:0]  tolerance_copy;
     reg [10:0] margin_copy;
+    reg        needs_core_copy;
     reg [9:0]  core_cut_copy;
 
     always @(posedge config_clk) begin
         if (rst) begin
             tolerance_copy <= TOLERANCE_RESET;
             margin_copy    <= MARGIN_RESET;
+            needs_core_copy <= 1'b0;
             core_cut_copy  <= CORE_CUT_RESET;
         end else begin
             tolerance_copy <= cfg_tolerance;
             margin_copy    <= cfg_margin;
+            needs_core_copy <= cfg_needs_core;
             core_cut_copy  <= cfg_core_cut;
         end
     end
@@ -547,7 +551,7 @@ module pzr_pairing #(
     always @(posedge s12_clk) begin
         s12_marker    <= s11_marker & ~rst;
         s12_valid     <= s11_valid & ~flush & ~rst;
-        s12_ambiguous <= ambiguous;
+        s12_ambiguous <= ambiguous & (~needs_core_copy | (|core));
         s12_clip      <= s11_clip;
         s12_core      <= core;
         s12_energy    <= core_energy;
