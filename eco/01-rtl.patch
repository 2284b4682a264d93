diff --git a/rtl/pzr.v b/rtl/pzr.v
index 4718cee..2bf346d 100644
--- a/rtl/pzr.v
+++ b/rtl/pzr.v
@@ -71,6 +71,7 @@ module pzr #(
     wire [10:0] stage_margin;
     wire [9:0]  stage_core_cut;
     wire [6:0]  stage_delay;
+    wire [7:0]  stage_link_mask;
 
     wire [7:0]  cfg_thr_x;
     wire [7:0]  cfg_thr_y;
@@ -79,6 +80,7 @@ module pzr #(
     wire [10:0] cfg_margin;
     wire [9:0]  cfg_core_cut;
     wire [6:0]  cfg_delay;
+    wire [7:0]  cfg_link_mask;
     wire        cfg_track;
 
     wire commit_req;
@@ -215,6 +217,7 @@ module pzr #(
         .cfg_thr_x    (cfg_thr_x),
         .cfg_thr_y    (cfg_thr_y),
         .cfg_peak_cut (cfg_peak_cut),
+        .cfg_link_mask (cfg_link_mask),
         .s3_x         (s3_x),
         .s3_y         (s3_y),
         .s3_tag       (s3_tag)
@@ -302,6 +305,7 @@ module pzr #(
         .stage_margin    (stage_margin),
         .stage_core_cut  (stage_core_cut),
         .stage_delay     (stage_delay),
+        .stage_link_mask (stage_link_mask),
         .commit_req      (commit_req),
         .boundary_next   (boundary_next),
         .synced          (synced),
@@ -314,6 +318,7 @@ module pzr #(
         .cfg_margin      (cfg_margin),
         .cfg_core_cut    (cfg_core_cut),
         .cfg_delay       (cfg_delay),
+        .cfg_link_mask   (cfg_link_mask),
         .cfg_track       (cfg_track),
         .marker_attach   (marker_attach),
         .commit_ack      (commit_ack)
@@ -368,6 +373,7 @@ module pzr #(
         .stage_margin     (stage_margin),
         .stage_core_cut   (stage_core_cut),
         .stage_delay      (stage_delay),
+        .stage_link_mask  (stage_link_mask),
         .commit_req       (commit_req),
         .sync_error_clear (sync_error_clear)
     );
diff --git a/rtl/pzr_axi_regs.v b/rtl/pzr_axi_regs.v
index f0fbaeb..876b64c 100644
--- a/rtl/pzr_axi_regs.v
+++ b/rtl/pzr_axi_regs.v
@@ -32,6 +32,7 @@ module pzr_axi_regs (
     output reg  [10:0] stage_margin,
     output reg  [9:0]  stage_core_cut,
     output reg  [6:0]  stage_delay,
+    output reg  [7:0]  stage_link_mask,
     output reg         commit_req,
     output reg         sync_error_clear
 );
@@ -96,7 +97,7 @@ module pzr_axi_regs (
 
     // write decode
     wire do_write = aw_full_q & w_full_q;
-    wire write_error = (write_index_q >= 6'd8);
+    wire write_error = (write_index_q == 6'd8) | (write_index_q >= 6'd10);
     wire commit = do_write & (write_index_q == 6'd0) & write_strb_q[0] & write_data_q[0];
     wire release_commit = commit_req & commit_ack;
 
@@ -109,6 +110,7 @@ module pzr_axi_regs (
     wire we_core_cut = do_write & (write_index_q == 6'd5);
     wire we_delay = do_write & (write_index_q == 6'd6);
     wire we_status = do_write & (write_index_q == 6'd7);
+    wire we_link_mask = do_write & (write_index_q == 6'd9);
 
     // handshake state
     wire aw_full_next = (aw_full_q | hs_aw) & ~do_write;
@@ -155,6 +157,7 @@ module pzr_axi_regs (
     wire margin_clk;
     wire core_cut_clk;
     wire delay_clk;
+    wire link_mask_clk;
 
     pzr_clock_gate u_thr_x_gate (
         .clk         (clk),
@@ -205,6 +208,13 @@ module pzr_axi_regs (
         .gated_clk   (delay_clk)
     );
 
+    pzr_clock_gate u_link_mask_gate (
+        .clk         (clk),
+        .enable      ((we_link_mask & write_low) | rst),
+        .test_enable (scan_en),
+        .gated_clk   (link_mask_clk)
+    );
+
     always @(posedge thr_x_clk) begin
         if (rst)
             stage_thr_x <= 8'd4;
@@ -270,6 +280,13 @@ module pzr_axi_regs (
             stage_delay <= write_data_q[6:0];
     end
 
+    always @(posedge link_mask_clk) begin
+        if (rst)
+            stage_link_mask <= 8'd0;
+        else
+            stage_link_mask <= write_data_q[7:0];
+    end
+
     // read data, taken from the values before the edge
     wire [5:0] read_index = s_axi_araddr[7:2];
     reg [31:0] read_value;
@@ -284,6 +301,7 @@ module pzr_axi_regs (
             6'd6: read_value = {25'd0, stage_delay};
             6'd7: read_value = {28'd0, commit_req, filled, synced, sync_error};
             6'd8: read_value = trig_count;
+            6'd9: read_value = {24'd0, stage_link_mask};
             default: read_value = 32'd0;
         endcase
     end
@@ -303,7 +321,7 @@ module pzr_axi_regs (
             s_axi_rresp <= RESP_OKAY;
         end else begin
             s_axi_rdata <= read_value;
-            s_axi_rresp <= (read_index >= 6'd9) ? RESP_SLVERR : RESP_OKAY;
+            s_axi_rresp <= (read_index >= 6'd10) ? RESP_SLVERR : RESP_OKAY;
         end
     end
 
diff --git a/rtl/pzr_core_config.v b/rtl/pzr_core_config.v
index dbab9ba..0f415cd 100644
--- a/rtl/pzr_core_config.v
+++ b/rtl/pzr_core_config.v
@@ -9,6 +9,7 @@ module pzr_core_config (
     input  wire [10:0] stage_margin,
     input  wire [9:0]  stage_core_cut,
     input  wire [6:0]  stage_delay,
+    input  wire [7:0]  stage_link_mask,
     input  wire        commit_req,
     input  wire        boundary_next,
     input  wire        synced,
@@ -21,6 +22,7 @@ module pzr_core_config (
     output reg  [10:0] cfg_margin,
     output reg  [9:0]  cfg_core_cut,
     output reg  [6:0]  cfg_delay,
+    output reg  [7:0]  cfg_link_mask,
     output reg         cfg_track,
     output wire        marker_attach,
     output reg         commit_ack
@@ -51,6 +53,7 @@ module pzr_core_config (
             cfg_margin <= 11'd16;
             cfg_core_cut <= 10'd40;
             cfg_delay <= 7'd0;
+            cfg_link_mask <= 8'd0;
         end else begin
             cfg_thr_x <= stage_thr_x;
             cfg_thr_y <= stage_thr_y;
@@ -59,6 +62,7 @@ module pzr_core_config (
             cfg_margin <= stage_margin;
             cfg_core_cut <= stage_core_cut;
             cfg_delay <= stage_delay;
+            cfg_link_mask <= stage_link_mask;
         end
     end
 
diff --git a/rtl/pzr_peak_finder.v b/rtl/pzr_peak_finder.v
index 420b0fa..d110b05 100644
--- a/rtl/pzr_peak_finder.v
+++ b/rtl/pzr_peak_finder.v
@@ -9,6 +9,7 @@ module pzr_peak_finder (
     input  wire [7:0]   cfg_thr_x,
     input  wire [7:0]   cfg_thr_y,
     input  wire [8:0]   cfg_peak_cut,
+    input  wire [7:0]   cfg_link_mask,
     output reg  [175:0] s3_x,
     output reg  [175:0] s3_y,
     output reg  [3:0]   s3_tag
@@ -31,16 +32,19 @@ module pzr_peak_finder (
     reg [7:0] thr_x_copy;
     reg [7:0] thr_y_copy;
     reg [8:0] peak_cut_copy;
+    reg [7:0] link_mask_copy;
 
     always @(posedge config_clk) begin
         if (rst) begin
             thr_x_copy    <= THRESHOLD_RESET;
             thr_y_copy    <= THRESHOLD_RESET;
             peak_cut_copy <= PEAK_CUT_RESET;
+            link_mask_copy <= 8'd0;
         end else begin
             thr_x_copy    <= cfg_thr_x;
             thr_y_copy    <= cfg_thr_y;
             peak_cut_copy <= cfg_peak_cut;
+            link_mask_copy <= cfg_link_mask;
         end
     end
 
@@ -67,8 +71,25 @@ module pzr_peak_finder (
     wire [7:0] x_right = last_group ? 8'd0 : s1_data[7:0];
     wire [7:0] y_right = last_group ? 8'd0 : s1_data[135:128];
 
-    wire [143:0] x_strips = {x_right, s2_data[127:0], s2_x_left};
-    wire [143:0] y_strips = {y_right, s2_data[255:128], s2_y_left};
+    // masked links read as zero in the peak test, under the mask copy of the crossing under test
+    wire [255:0] word_mask;
+
+    genvar link;
+
+    generate
+        for (link = 0; link < 8; link = link + 1) begin : g_link
+            assign word_mask[32*link +: 32] = {32{~link_mask_copy[link]}};
+        end
+    endgenerate
+
+    wire [255:0] s2_held = s2_data & word_mask;
+    wire [7:0]   x_left = s2_x_left & word_mask[127:120];
+    wire [7:0]   y_left = s2_y_left & word_mask[255:248];
+    wire [7:0]   x_right_held = x_right & word_mask[7:0];
+    wire [7:0]   y_right_held = y_right & word_mask[135:128];
+
+    wire [143:0] x_strips = {x_right_held, s2_held[127:0], x_left};
+    wire [143:0] y_strips = {y_right_held, s2_held[255:128], y_left};
 
     // peak test of every strip
     wire [175:0] x_result;
