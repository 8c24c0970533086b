diff -ru a/tb/chaves_mpr_tb.sv b/tb/chaves_mpr_tb.sv
--- a/tb/chaves_mpr_tb.sv
+++ b/tb/chaves_mpr_tb.sv
@@ -40,11 +40,13 @@
     localparam int OP_CHECK_BEATS  = 'h15;
     localparam int OP_TEST_MODE    = 'h16;
     localparam int OP_RESET_PULSE  = 'h17;
+    localparam int OP_CHECK_LINES  = 'h18;
 
     localparam int READY_ALWAYS    = 0;
     localparam int READY_ALTERNATE = 1;
     localparam int READY_RANDOM    = 2;
     localparam int READY_HOLD      = 3;
+    localparam int READY_UNTIL     = 4;
 
     // Landing entries let a lone plane take a grant every cycle
     localparam int LONE_RATE_MIN_X1000 = 995;
@@ -55,6 +57,13 @@
     // Cycles from the beat that completes a pixel's residency to its tvalid
     localparam int RESIDENCY_LATENCY_MAX = 20;
 
+    // Register map
+    localparam logic [11:0] ADDR_ID         = 12'h000;
+    localparam logic [31:0] IDENTITY        = 32'h4D50_5202;
+    localparam logic [11:0] PLANE_BASE      = 12'h100;
+    localparam logic [11:0] LINES_OUT       = 12'h011;
+    localparam logic [31:0] LINES_OUT_MASK  = 32'h0001_0FFF;
+
     // ------------------------------------------------------------------------
     // Clocks
     // ------------------------------------------------------------------------
@@ -148,6 +157,7 @@
     logic [18:0] expected1 [0:MAX_PIXELS-1];
 
     string test_name;
+    string case_dir;
     int    beat_total;
     int    pixel_total [2];
     int    errors      = 0;
@@ -231,6 +241,7 @@
 
     int          ready_mode    [2] = '{READY_ALWAYS, READY_ALWAYS};
     int          ready_percent [2] = '{100, 100};
+    int          ready_until   [2] = '{0, 0};
     int          pixel_index   [2] = '{0, 0};
     logic        held          [2] = '{1'b0, 1'b0};
     logic [17:0] held_word     [2];
@@ -329,6 +340,7 @@
                 READY_ALWAYS:    ready_next = 1'b1;
                 READY_ALTERNATE: ready_next = !ready_now[p];
                 READY_RANDOM:    ready_next = ($urandom_range(99) < ready_percent[p]);
+                READY_UNTIL:     ready_next = (pixel_index[p] < ready_until[p]);
                 default:         ready_next = 1'b0;
             endcase
             if (p == 0) begin
@@ -340,6 +352,48 @@
     end
 
     // ------------------------------------------------------------------------
+    // Lines out monitor
+    // ------------------------------------------------------------------------
+
+    // Own count of each plane's lines, kept as LINES_OUT keeps it: the tuser
+    // transfer starts the count and clears the waiting flag, every other
+    // tlast transfer adds one. A core reset clears both at once, also a
+    // pulse that no clk edge sees. The waiting flag is set from the case,
+    // which knows where a frame has started; the monitor only clears it.
+    logic [11:0] lines_seen    [2] = '{12'd0, 12'd0};
+    logic        lines_waiting [2] = '{1'b0, 1'b0};
+
+    // Values that a read may return, collected while the read is in flight
+    int          lines_plane   = -1;
+    logic [12:0] lines_window  [$];
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            for (int p = 0; p < 2; p++) begin
+                lines_seen[p]    = 12'd0;
+                lines_waiting[p] = 1'b0;
+            end
+            if (lines_plane >= 0 && lines_window[$] != 13'd0) begin
+                lines_window.push_back(13'd0);
+            end
+        end else begin
+            for (int p = 0; p < 2; p++) begin
+                if (stream_valid[p] && ((p == 0) ? pix0_tready : pix1_tready)) begin
+                    if (stream_user[p]) begin
+                        lines_seen[p]    = {11'd0, stream_last[p]};
+                        lines_waiting[p] = 1'b0;
+                    end else if (stream_last[p]) begin
+                        lines_seen[p] = lines_seen[p] + 12'd1;
+                    end
+                    if (p == lines_plane && lines_window[$] != {lines_waiting[p], lines_seen[p]}) begin
+                        lines_window.push_back({lines_waiting[p], lines_seen[p]});
+                    end
+                end
+            end
+        end
+    end
+
+    // ------------------------------------------------------------------------
     // Core reset release
     // ------------------------------------------------------------------------
 
@@ -457,6 +511,42 @@
         end while (reg_ack);
     endtask
 
+    // A read while the stream moves may return any count that the plane held
+    // between the request and the acknowledge. With the stream held off, or
+    // idle, that is exactly one value.
+    task automatic check_lines(input int plane, input logic waiting);
+        logic [11:0] address;
+        logic [31:0] word;
+        logic [12:0] seen;
+        logic        found;
+        string       allowed;
+
+        address = PLANE_BASE * (plane + 1) + LINES_OUT;
+        lines_waiting[plane] = waiting;
+        lines_window.delete();
+        lines_window.push_back({waiting, lines_seen[plane]});
+        lines_plane = plane;
+        register_access(1'b0, address, 32'd0, word);
+        lines_plane = -1;
+
+        seen    = {word[16], word[11:0]};
+        found   = 1'b0;
+        allowed = "";
+        foreach (lines_window[index]) begin
+            logic [12:0] held;
+            held    = lines_window[index];
+            found   = found | (held == seen);
+            allowed = {allowed, $sformatf(" %05h", {3'd0, held[12], 4'd0, held[11:0]})};
+        end
+        if ((word & ~LINES_OUT_MASK) != 32'd0) begin
+            fail($sformatf("read %03h: LINES_OUT %08h sets bits outside %08h", address, word,
+                           LINES_OUT_MASK));
+        end else if (!found) begin
+            fail($sformatf("read %03h: LINES_OUT of plane %0d is %05h, the stream gave%s",
+                           address, plane, word[19:0], allowed));
+        end
+    endtask
+
     // ------------------------------------------------------------------------
     // Waits
     // ------------------------------------------------------------------------
@@ -506,12 +596,15 @@
         if (!$value$plusargs("test=%s", test_name)) begin
             test_name = "workload";
         end
-        $readmemh($sformatf("tests/cases/%s.cmd", test_name), commands);
-        $readmemh($sformatf("tests/cases/%s.beats", test_name), beats);
-        $readmemh($sformatf("tests/cases/%s.pix0", test_name), expected0);
-        $readmemh($sformatf("tests/cases/%s.pix1", test_name), expected1);
+        if (!$value$plusargs("cases=%s", case_dir)) begin
+            case_dir = "tests/cases";
+        end
+        $readmemh($sformatf("%s/%s.cmd", case_dir, test_name), commands);
+        $readmemh($sformatf("%s/%s.beats", case_dir, test_name), beats);
+        $readmemh($sformatf("%s/%s.pix0", case_dir, test_name), expected0);
+        $readmemh($sformatf("%s/%s.pix1", case_dir, test_name), expected1);
         if (commands[0] !== OP_HEADER) begin
-            $display("BENCH FAIL %s: no case file", test_name);
+            $display("BENCH FAIL %s: no case file in %s", test_name, case_dir);
             $finish;
         end
 
@@ -568,9 +661,12 @@
 
                 OP_WAIT: repeat (a) @(posedge clk);
 
+                // The third word is a percent, or for READY_UNTIL the number of
+                // pixels let through before the plane is held
                 OP_TREADY: begin
                     ready_mode[a]    = b;
                     ready_percent[a] = c;
+                    ready_until[a]   = c;
                 end
 
                 OP_PACE: beam_percent = a;
@@ -762,6 +858,8 @@
                     end
                 end
 
+                OP_CHECK_LINES: check_lines(a, b[0]);
+
                 OP_TEST_MODE: begin
                     @(posedge clk);
                     #1;
@@ -788,6 +886,18 @@
                                pixel_total[p]));
             end
         end
+
+        // Every frame has left, so each count is the last frame's lines.
+        // These reads come last, so that the cases keep their phases of clk
+        // against reg_clk.
+        for (int p = 0; p < 2; p++) begin
+            check_lines(p, 1'b0);
+        end
+        register_access(1'b0, ADDR_ID, 32'd0, word);
+        if (word !== IDENTITY) begin
+            fail($sformatf("read %03h: ID %08h, expected %08h", ADDR_ID, word, IDENTITY));
+        end
+
         if (measure_workload) begin
             if (both_cycles == 0) begin
                 fail("the two planes were never inside a frame together");
