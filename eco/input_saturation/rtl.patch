--- a/rtl/pfb_top.v
+++ b/rtl/pfb_top.v
@@ -61,6 +61,7 @@
     wire [18:0] bist_fail;
     wire        bist_discard;
     wire        saturation;
+    wire [3:0]  input_saturation;
     wire        overrun;
     wire        overflow;
     wire [7:0]  drop_count;
@@ -330,7 +331,8 @@
         .shift_valid   (shift_valid),
         .word          (word),
         .word_write    (word_write),
-        .saturation    (saturation)
+        .saturation    (saturation),
+        .input_saturation (input_saturation)
     );
 
     // REORDER
@@ -437,7 +439,7 @@
         .segment_out     (segment_out),
         .datapath_busy   (schedule_busy | reorder_busy),
         .bist_busy       (bist_busy),
-        .status          ({bist_fail, bist_done, bist_busy, cmd_rejected, bist_discard,
+        .status          ({input_saturation, bist_fail, bist_done, bist_busy, cmd_rejected, bist_discard,
                            saturation, overrun, overflow, drop_count}),
         .requant_shift   (requant_shift),
         .coef_write_go   (coef_write_go),
--- a/rtl/top_requant.v
+++ b/rtl/top_requant.v
@@ -18,7 +18,8 @@
     output reg                      shift_valid,
     output wire [63:0]              word,
     input  wire                     word_write,     // the word in the shift stage is written
-    output reg                      saturation
+    output reg                      saturation,
+    output reg  [3:0]               input_saturation // per input: lane i is partition i's I and Q
 );
 
     localparam W = FFT_WIDTH;
@@ -90,4 +91,19 @@
             saturation <= 1'b0;
     end
 
+    // Items 2i (Q) and 2i + 1 (I) are lane i, which carries input i. As for the summary bit, a clamp in a
+    // written word wins over clear_status in the same cycle.
+    integer lane;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            input_saturation <= 4'd0;
+        else
+            for (lane = 0; lane < 4; lane = lane + 1)
+                if (word_write & (clamped[2*lane] | clamped[2*lane+1]))
+                    input_saturation[lane] <= 1'b1;
+                else if (clear_status)
+                    input_saturation[lane] <= 1'b0;
+    end
+
 endmodule
--- a/rtl/top_ring.v
+++ b/rtl/top_ring.v
@@ -19,7 +19,7 @@
     // core side
     input  wire        datapath_busy,
     input  wire        bist_busy,
-    input  wire [33:0] status,
+    input  wire [37:0] status,
     output reg  [2:0]  requant_shift,
     output wire        coef_write_go,
     output wire [5:0]  coef_write_addr,
@@ -52,13 +52,13 @@
     reg  [59:0] segment;
     reg         update_refused;
     wire        refused;
-    wire [33:0] snapshot;
+    wire [37:0] snapshot;
 
     always @(posedge ring_clk or negedge ring_rst_n) begin
         if (!ring_rst_n)
             segment <= 60'd0;
         else if (node_update)
-            segment <= {25'd0, snapshot[33:13], update_refused, snapshot[12:0]};
+            segment <= {21'd0, snapshot[37:13], update_refused, snapshot[12:0]};
         else if (node_shift)
             segment <= {ring_si_in, segment[59:1]};
     end
@@ -79,7 +79,7 @@
 
     ring_link #(
         .CTL_W  (60),
-        .STAT_W (34)
+        .STAT_W (38)
     ) u_link (
         .ring_clk        (ring_clk),
         .ring_rst_n      (ring_rst_n),
