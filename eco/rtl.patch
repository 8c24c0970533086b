diff -ru a/rtl/chaves_mpr.v b/rtl/chaves_mpr.v
--- a/rtl/chaves_mpr.v	2026-12-21 13:08:26.792648176 +0000
+++ b/rtl/chaves_mpr.v	2026-12-21 13:08:27.162740435 +0000
@@ -577,7 +577,7 @@
         .pixel_value       (pixel_value),
         .pixel_line_last   (pixel_sideband[1]),
         .pixel_frame_first (pixel_sideband[2]),
-        .frame_start       (frame_counting[0]),
+        .frame_start       (frame_starting[0]),
         .lines_out         (lines_out0),
         .credit_return     (credit_return0),
         .tvalid            (pix0_tvalid),
@@ -598,7 +598,7 @@
         .pixel_value       (pixel_value),
         .pixel_line_last   (pixel_sideband[1]),
         .pixel_frame_first (pixel_sideband[2]),
-        .frame_start       (frame_counting[1]),
+        .frame_start       (frame_starting[1]),
         .lines_out         (lines_out1),
         .credit_return     (credit_return1),
         .tvalid            (pix1_tvalid),
diff -ru a/rtl/mpr_pixel_out.v b/rtl/mpr_pixel_out.v
--- a/rtl/mpr_pixel_out.v	2026-12-21 13:08:26.792522316 +0000
+++ b/rtl/mpr_pixel_out.v	2026-12-21 13:08:27.162158535 +0000
@@ -96,24 +96,25 @@
     // ------------------------------------------------------------------------
 
     // The transfer with tuser starts the count, and every other transfer with
-    // tlast adds one. The waiting flag is set by the enable that advances
-    // FRAME_COUNT and cleared by the tuser transfer; a start wins over a
-    // tuser transfer of the frame before in the same cycle.
+    // tlast adds one. Bit 16 is set while a frame has started and its first
+    // pixel has not left: a count of such frames takes one at each frame
+    // start and gives one back at each transfer with tuser.
     //
     // tready arrives late in the cycle, so it reaches only the FIFO control
     // above and one flop, transfer_q, which records a transfer at the edge
     // where it happens. sent_q copies tlast and tuser of the stream register
     // at every edge, so it holds those of the pixel that transfer_q records.
-    // The count and the flag then take the transfer one edge later, and the
-    // value that the register port reads adds the recorded transfer to them,
-    // so every read sees the transfers up to the edge before it, as it would
-    // if they took each transfer at its own edge.
+    // The line count and the frame count then take the transfer one edge
+    // later, and the value that the register port reads takes the recorded
+    // transfer into account, so every read sees the transfers up to the edge
+    // before it, as it would if they took each transfer at its own edge. A
+    // frame start reaches the frame count at its own edge.
     //
     // The count reads tlast and tuser from a copy of those two bits, loaded
     // with the stream register, so that the stream register's own outputs
-    // drive only their port buffers. The count bits are behind a clock gate
-    // that the recorded counting transfers open. The waiting flag and the
-    // recording flops are single flops on the free clock.
+    // drive only their port buffers. The line count bits are behind a clock
+    // gate that the recorded counting transfers open, and the frame count
+    // bits behind one that a frame start or a recorded tuser transfer opens.
     reg  [1:0]  mark_q;
 
     always @(posedge stream_clk or negedge rst_n) begin
@@ -126,17 +127,14 @@
 
     reg         transfer_q;
     reg  [1:0]  sent_q;
-    reg         start_q;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             transfer_q <= 1'b0;
             sent_q     <= 2'd0;
-            start_q    <= 1'b0;
         end else begin
             transfer_q <= tvalid_q & tready;
             sent_q     <= mark_q;
-            start_q    <= frame_start;
         end
     end
 
@@ -145,8 +143,6 @@
     wire        lines_clk;
     reg  [11:0] lines_q;
     wire [11:0] lines_next  = sent_q[1] ? {11'd0, sent_q[0]} : lines_q + 12'd1;
-    reg         waiting_q;
-    wire        waiting     = waiting_q & ~(first_sent & ~start_q);
 
     mpr_clock_gate u_lines_gate (
         .clk         (clk),
@@ -163,11 +159,24 @@
         end
     end
 
-    always @(posedge clk or negedge rst_n) begin
+    // Frames started and waiting for their first pixel
+    wire        frames_clk;
+    reg  [4:0]  frames_q;
+    wire [4:0]  frames_next = frame_start ? frames_q + 5'd1 : frames_q - 5'd1;
+    wire        waiting     = frames_q != {4'd0, first_sent};
+
+    mpr_clock_gate u_frames_gate (
+        .clk         (clk),
+        .enable      (frame_start ^ first_sent),
+        .test_enable (scan_en),
+        .gated_clk   (frames_clk)
+    );
+
+    always @(posedge frames_clk or negedge rst_n) begin
         if (!rst_n) begin
-            waiting_q <= 1'b0;
+            frames_q <= 5'd0;
         end else begin
-            waiting_q <= frame_start | waiting;
+            frames_q <= frames_next;
         end
     end
 
diff -ru a/rtl/mpr_regs.v b/rtl/mpr_regs.v
--- a/rtl/mpr_regs.v	2026-12-21 13:08:26.792740026 +0000
+++ b/rtl/mpr_regs.v	2026-12-21 13:08:27.163077557 +0000
@@ -30,7 +30,7 @@
     output wire [399:0] plane1_geometry
 );
 
-    localparam [31:0] IDENTITY = 32'h4D50_5202;
+    localparam [31:0] IDENTITY = 32'h4D50_5203;
 
     // ------------------------------------------------------------------------
     // Request detection
