diff -ru a/rtl/chaves_mpr.v b/rtl/chaves_mpr.v
--- a/rtl/chaves_mpr.v
+++ b/rtl/chaves_mpr.v
@@ -106,6 +106,9 @@
     wire         map_valid;
     wire         map_plane;
     wire         map_late;
+    wire [1:0]   frame_counting;
+    wire [12:0]  lines_out0;
+    wire [12:0]  lines_out1;
 
     mpr_regs u_regs (
         .clk             (clk),
@@ -121,6 +124,9 @@
         .volume_start    (volume_start),
         .frame_starting  (frame_starting),
         .frame_active    (frame_active),
+        .frame_counting  (frame_counting),
+        .lines_out0      (lines_out0),
+        .lines_out1      (lines_out1),
         .map_valid       (map_valid),
         .map_plane       (map_plane),
         .map_late        (map_late),
@@ -571,6 +577,8 @@
         .pixel_value       (pixel_value),
         .pixel_line_last   (pixel_sideband[1]),
         .pixel_frame_first (pixel_sideband[2]),
+        .frame_start       (frame_counting[0]),
+        .lines_out         (lines_out0),
         .credit_return     (credit_return0),
         .tvalid            (pix0_tvalid),
         .tready            (pix0_tready),
@@ -590,6 +598,8 @@
         .pixel_value       (pixel_value),
         .pixel_line_last   (pixel_sideband[1]),
         .pixel_frame_first (pixel_sideband[2]),
+        .frame_start       (frame_counting[1]),
+        .lines_out         (lines_out1),
         .credit_return     (credit_return1),
         .tvalid            (pix1_tvalid),
         .tready            (pix1_tready),
diff -ru a/rtl/mpr_pixel_out.v b/rtl/mpr_pixel_out.v
--- a/rtl/mpr_pixel_out.v
+++ b/rtl/mpr_pixel_out.v
@@ -14,6 +14,8 @@
     input  wire [15:0] pixel_value,
     input  wire        pixel_line_last,
     input  wire        pixel_frame_first,
+    input  wire        frame_start,
+    output wire [12:0] lines_out,
     output wire        credit_return,
     output wire        tvalid,
     input  wire        tready,
@@ -89,6 +91,39 @@
         end
     end
 
+    // ------------------------------------------------------------------------
+    // Lines out (LINES_OUT)
+    // ------------------------------------------------------------------------
+
+    // The count sits beside the stream register, so that tready, which
+    // arrives late in the cycle, reaches only local logic; the count bits
+    // cross the block to the read multiplexer with a whole cycle. The
+    // transfer with tuser starts the count, and every other transfer with
+    // tlast adds one. The waiting flag is set by the enable that advances
+    // FRAME_COUNT and cleared by the tuser transfer; a start wins over a
+    // tuser transfer of the frame before in the same cycle. These flops have
+    // no clock gate: their enable follows tready late in the cycle.
+    wire        transfer    = tvalid_q & tready;
+    wire        first_out   = transfer & stream_q[17];
+    wire        last_out    = transfer & stream_q[16];
+    reg  [11:0] lines_q;
+    reg         waiting_q;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            lines_q   <= 12'd0;
+            waiting_q <= 1'b0;
+        end else begin
+            if (first_out) begin
+                lines_q <= {11'd0, stream_q[16]};
+            end else if (last_out) begin
+                lines_q <= lines_q + 12'd1;
+            end
+            waiting_q <= frame_start | (waiting_q & ~first_out);
+        end
+    end
+
+    assign lines_out     = {waiting_q, lines_q};
     assign tvalid        = tvalid_q;
     assign tdata         = stream_q[15:0];
     assign tlast         = stream_q[16];
diff -ru a/rtl/mpr_regs.v b/rtl/mpr_regs.v
--- a/rtl/mpr_regs.v
+++ b/rtl/mpr_regs.v
@@ -17,6 +17,9 @@
     input  wire         volume_start,
     input  wire [1:0]   frame_starting,
     input  wire [1:0]   frame_active,
+    output wire [1:0]   frame_counting,
+    input  wire [12:0]  lines_out0,
+    input  wire [12:0]  lines_out1,
     input  wire         map_valid,
     input  wire         map_plane,
     input  wire         map_late,
@@ -27,7 +30,7 @@
     output wire [399:0] plane1_geometry
 );
 
-    localparam [31:0] IDENTITY = 32'h4D50_5201;
+    localparam [31:0] IDENTITY = 32'h4D50_5202;
 
     // ------------------------------------------------------------------------
     // Request detection
@@ -289,9 +292,12 @@
                 end
             end
 
+            // The same enable starts the plane's LINES_OUT frame at the stream
+            assign frame_counting[plane] = frame_starting[plane] | ~rst_n;
+
             mpr_clock_gate u_frames_gate (
                 .clk         (clk),
-                .enable      (frame_starting[plane] | ~rst_n),
+                .enable      (frame_counting[plane]),
                 .test_enable (scan_en),
                 .gated_clk   (frames_clk)
             );
@@ -315,6 +321,7 @@
 
     wire         read_plane     = plane1_block;
     wire [335:0] read_geometry  = read_plane ? geometry[671:336] : geometry[335:0];
+    wire [12:0]  read_lines     = read_plane ? lines_out1 : lines_out0;
     reg  [31:0]  read_value;
 
     always @(*) begin
@@ -350,6 +357,7 @@
                 5'h0E:   read_value = {8'd0, read_geometry[287:264]};
                 5'h0F:   read_value = {8'd0, read_geometry[311:288]};
                 5'h10:   read_value = {8'd0, read_geometry[335:312]};
+                5'h11:   read_value = {15'd0, read_lines[12], 4'd0, read_lines[11:0]};
                 default: read_value = 32'd0;
             endcase
         end
