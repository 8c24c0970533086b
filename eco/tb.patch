diff -ru a/tb/chaves_mpr_tb.sv b/tb/chaves_mpr_tb.sv
--- a/tb/chaves_mpr_tb.sv
+++ b/tb/chaves_mpr_tb.sv
@@ -41,12 +41,18 @@
     localparam int OP_TEST_MODE    = 'h16;
     localparam int OP_RESET_PULSE  = 'h17;
     localparam int OP_CHECK_LINES  = 'h18;
+    localparam int OP_SCHEDULE     = 'h19;
+    localparam int OP_PART         = 'h1A;
 
     localparam int READY_ALWAYS    = 0;
     localparam int READY_ALTERNATE = 1;
     localparam int READY_RANDOM    = 2;
     localparam int READY_HOLD      = 3;
     localparam int READY_UNTIL     = 4;
+    localparam int READY_FROM      = 5;
+
+    localparam int EVENT_START     = 0;
+    localparam int EVENT_RELEASE   = 1;
 
     // Landing entries let a lone plane take a grant every cycle
     localparam int LONE_RATE_MIN_X1000 = 995;
@@ -59,7 +65,7 @@
 
     // Register map
     localparam logic [11:0] ADDR_ID         = 12'h000;
-    localparam logic [31:0] IDENTITY        = 32'h4D50_5202;
+    localparam logic [31:0] IDENTITY        = 32'h4D50_5203;
     localparam logic [11:0] PLANE_BASE      = 12'h100;
     localparam logic [11:0] LINES_OUT       = 12'h011;
     localparam logic [31:0] LINES_OUT_MASK  = 32'h0001_0FFF;
@@ -79,6 +85,16 @@
         forever #(clk_period_ns / 2.0) clk = ~clk;
     end
 
+    // Time of the last clk edge and the spacing of the edges, from which a
+    // register access finds its access edge
+    real clk_edge_time = 0.0;
+    real clk_step      = 0.0;
+
+    always @(posedge clk) begin
+        clk_step      = $realtime - clk_edge_time;
+        clk_edge_time = $realtime;
+    end
+
     // The register clock starts out of phase to keep the two domains apart
     initial begin
         #3.3;
@@ -158,6 +174,8 @@
 
     string test_name;
     string case_dir;
+    logic  part_only;
+    logic  skipping;
     int    beat_total;
     int    pixel_total [2];
     int    errors      = 0;
@@ -204,6 +222,14 @@
     int beam_percent = 100;
     longint last_beat_cycle = 0;
 
+    // Edges are numbered as cycle counts them: edge N steps cycle from N to
+    // N + 1. A scheduled volume start offers its beat for one edge alone.
+    localparam longint EDGE_NONE    = -1;
+    localparam longint EDGE_PENDING = 64'h7FFF_FFFF_FFFF_FFFF;
+
+    longint start_edge       = EDGE_NONE;
+    longint start_taken_edge = EDGE_NONE;
+
     always @(posedge clk) begin
         int next_index;
         next_index = beats_sent;
@@ -211,11 +237,15 @@
             next_index = beats_sent + 1;
             beats_sent <= next_index;
             last_beat_cycle <= cycle;
+            if (start_edge != EDGE_NONE) begin
+                start_taken_edge <= cycle;
+            end
         end
         if (beam_valid && !beam_ready) begin
             beam_valid <= 1'b1;
         end else if (next_index < beat_target &&
-                     (beam_percent >= 100 || $urandom_range(99) < beam_percent)) begin
+                     (start_edge != EDGE_NONE ? cycle + 1 == start_edge :
+                      (beam_percent >= 100 || $urandom_range(99) < beam_percent))) begin
             beam_valid <= 1'b1;
             beam_first <= beats[next_index][32];
             beam_data  <= beats[next_index][31:0];
@@ -242,6 +272,9 @@
     int          ready_mode    [2] = '{READY_ALWAYS, READY_ALWAYS};
     int          ready_percent [2] = '{100, 100};
     int          ready_until   [2] = '{0, 0};
+    longint      ready_from    [2] = '{0, 0};
+    longint      released_edge [2] = '{EDGE_NONE, EDGE_NONE};
+    logic        released_user [2] = '{1'b0, 1'b0};
     int          pixel_index   [2] = '{0, 0};
     logic        held          [2] = '{1'b0, 1'b0};
     logic [17:0] held_word     [2];
@@ -294,6 +327,13 @@
             held[p]      = rst_n && stream_valid[p] && !ready_now[p];
             held_word[p] = {stream_user[p], stream_last[p], stream_data[p]};
 
+            // First transfer after a scheduled return of tready
+            if (rst_n && handshake[p] && ready_mode[p] == READY_FROM &&
+                released_edge[p] == EDGE_NONE) begin
+                released_edge[p] = cycle;
+                released_user[p] = stream_user[p];
+            end
+
             // Compare with the model
             if (rst_n && handshake[p]) begin
                 if (pixel_index[p] >= pixel_total[p]) begin
@@ -341,6 +381,8 @@
                 READY_ALTERNATE: ready_next = !ready_now[p];
                 READY_RANDOM:    ready_next = ($urandom_range(99) < ready_percent[p]);
                 READY_UNTIL:     ready_next = (pixel_index[p] < ready_until[p]);
+                READY_FROM:      ready_next = (cycle + 1 >= ready_from[p]) &&
+                                              (pixel_index[p] < ready_until[p]);
                 default:         ready_next = 1'b0;
             endcase
             if (p == 0) begin
@@ -356,12 +398,13 @@
     // ------------------------------------------------------------------------
 
     // Own count of each plane's lines, kept as LINES_OUT keeps it: the tuser
-    // transfer starts the count and clears the waiting flag, every other
-    // tlast transfer adds one. A core reset clears both at once, also a
-    // pulse that no clk edge sees. The waiting flag is set from the case,
-    // which knows where a frame has started; the monitor only clears it.
+    // transfer starts the count and takes one off the frames waiting, every
+    // other tlast transfer adds one. A core reset clears both at once, also a
+    // pulse that no clk edge sees. The frames waiting for their first pixel
+    // come from the case, which knows where frames have started; the monitor
+    // only counts them down.
     logic [11:0] lines_seen    [2] = '{12'd0, 12'd0};
-    logic        lines_waiting [2] = '{1'b0, 1'b0};
+    int          lines_frames  [2] = '{0, 0};
 
     // Values that a read may return, collected while the read is in flight
     int          lines_plane   = -1;
@@ -370,8 +413,8 @@
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             for (int p = 0; p < 2; p++) begin
-                lines_seen[p]    = 12'd0;
-                lines_waiting[p] = 1'b0;
+                lines_seen[p]   = 12'd0;
+                lines_frames[p] = 0;
             end
             if (lines_plane >= 0 && lines_window[$] != 13'd0) begin
                 lines_window.push_back(13'd0);
@@ -380,13 +423,16 @@
             for (int p = 0; p < 2; p++) begin
                 if (stream_valid[p] && ((p == 0) ? pix0_tready : pix1_tready)) begin
                     if (stream_user[p]) begin
-                        lines_seen[p]    = {11'd0, stream_last[p]};
-                        lines_waiting[p] = 1'b0;
+                        lines_seen[p] = {11'd0, stream_last[p]};
+                        if (lines_frames[p] > 0) begin
+                            lines_frames[p]--;
+                        end
                     end else if (stream_last[p]) begin
                         lines_seen[p] = lines_seen[p] + 12'd1;
                     end
-                    if (p == lines_plane && lines_window[$] != {lines_waiting[p], lines_seen[p]}) begin
-                        lines_window.push_back({lines_waiting[p], lines_seen[p]});
+                    if (p == lines_plane &&
+                        lines_window[$] != {lines_frames[p] != 0, lines_seen[p]}) begin
+                        lines_window.push_back({lines_frames[p] != 0, lines_seen[p]});
                     end
                 end
             end
@@ -471,17 +517,20 @@
 
     localparam int REG_TIMEOUT = 400;
 
-    // Set when a request must rise together with a register-port reset release
+    // Set when a request must rise together with a register-port reset
+    // release, or at once for a timed read
     logic access_at_release = 1'b0;
+    logic access_now        = 1'b0;
 
     task automatic register_access(input logic write, input logic [11:0] address,
                                    input logic [31:0] data, output logic [31:0] read_data);
         int waited;
-        if (!access_at_release) begin
+        if (!access_at_release && !access_now) begin
             @(posedge reg_clk);
             #1;
         end
         access_at_release = 1'b0;
+        access_now        = 1'b0;
         reg_write = write;
         reg_addr  = address;
         reg_wdata = data;
@@ -514,7 +563,7 @@
     // A read while the stream moves may return any count that the plane held
     // between the request and the acknowledge. With the stream held off, or
     // idle, that is exactly one value.
-    task automatic check_lines(input int plane, input logic waiting);
+    task automatic check_lines(input int plane, input int frames);
         logic [11:0] address;
         logic [31:0] word;
         logic [12:0] seen;
@@ -522,9 +571,9 @@
         string       allowed;
 
         address = PLANE_BASE * (plane + 1) + LINES_OUT;
-        lines_waiting[plane] = waiting;
+        lines_frames[plane] = frames;
         lines_window.delete();
-        lines_window.push_back({waiting, lines_seen[plane]});
+        lines_window.push_back({frames != 0, lines_seen[plane]});
         lines_plane = plane;
         register_access(1'b0, address, 32'd0, word);
         lines_plane = -1;
@@ -548,6 +597,112 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Timed reads
+    // ------------------------------------------------------------------------
+
+    // A volume start and the return of either tready can be placed at an
+    // offset from the access edge of the next read (OP_SCHEDULE). The access
+    // edge is the third clk edge after the reg_clk edge that takes the
+    // request (Chaves-MPR Interface Specification, section 5.2). A frame
+    // starts two edges after beat 0 of its volume is taken at the port, when
+    // the writer is between volumes with its input empty.
+    localparam int START_EDGES  = 2;
+    localparam int ACCESS_EDGES = 3;
+
+    logic   start_scheduled      = 1'b0;
+    int     start_offset         = 0;
+    logic   release_scheduled[2] = '{1'b0, 1'b0};
+    int     release_offset   [2] = '{0, 0};
+
+    task automatic timed_read(input logic [11:0] address, output logic [31:0] read_data);
+        longint access;
+        longint earliest;
+        longint latest;
+        longint next_edge;
+        real    take_time;
+        real    edge_time;
+        int     later;
+
+        // The first reg_clk edge from which every event can still be driven,
+        // since the drivers set their outputs one edge ahead. The events are
+        // armed now, and the request rises after that edge.
+        @(posedge reg_clk);
+        take_time = $realtime;
+        #1;
+        later = -1;
+        do begin
+            later++;
+            take_time += reg_clk_period_ns;
+            next_edge = cycle;
+            edge_time = clk_edge_time + clk_step;
+            while (edge_time < take_time) begin
+                next_edge++;
+                edge_time += clk_step;
+            end
+            access   = next_edge + ACCESS_EDGES - 1;
+            earliest = EDGE_PENDING;
+            latest   = access;
+            if (start_scheduled) begin
+                earliest = access + start_offset - START_EDGES - 1;
+                latest   = access + start_offset;
+            end
+            for (int p = 0; p < 2; p++) begin
+                if (release_scheduled[p]) begin
+                    if (access + release_offset[p] - 1 < earliest) begin
+                        earliest = access + release_offset[p] - 1;
+                    end
+                    if (access + release_offset[p] > latest) begin
+                        latest = access + release_offset[p];
+                    end
+                end
+            end
+        end while (earliest < cycle);
+        if (edge_time - take_time < 0.001) begin
+            fail($sformatf("read %03h: clk and reg_clk edges meet at %0.3f ns", address,
+                           take_time));
+        end
+
+        if (start_scheduled) begin
+            start_edge = access + start_offset - START_EDGES;
+        end
+        for (int p = 0; p < 2; p++) begin
+            if (release_scheduled[p]) begin
+                ready_from[p] = access + release_offset[p];
+            end
+        end
+        repeat (later) begin
+            @(posedge reg_clk);
+        end
+        if (later > 0) begin
+            #1;
+        end
+        access_now = 1'b1;
+        register_access(1'b0, address, 32'd0, read_data);
+
+        // Each event must have happened exactly at its edge
+        while (cycle <= latest + 1) begin
+            @(posedge clk);
+        end
+        #1;
+        if (start_scheduled && start_taken_edge != start_edge) begin
+            fail($sformatf("read %03h at edge %0d: beat 0 taken at edge %0d, placed at %0d",
+                           address, access, start_taken_edge, start_edge));
+        end
+        for (int p = 0; p < 2; p++) begin
+            if (release_scheduled[p] && released_edge[p] != ready_from[p]) begin
+                fail($sformatf("read %03h at edge %0d: plane %0d transfer at edge %0d, placed at %0d",
+                               address, access, p, released_edge[p], ready_from[p]));
+            end else if (release_scheduled[p] && !released_user[p]) begin
+                fail($sformatf("read %03h at edge %0d: plane %0d transfer at edge %0d without tuser",
+                               address, access, p, released_edge[p]));
+            end
+            release_scheduled[p] = 1'b0;
+        end
+        start_scheduled = 1'b0;
+        start_edge      = EDGE_NONE;
+    endtask
+
+    // ------------------------------------------------------------------------
     // Waits
     // ------------------------------------------------------------------------
 
@@ -599,6 +754,10 @@
         if (!$value$plusargs("cases=%s", case_dir)) begin
             case_dir = "tests/cases";
         end
+
+        // Only the part of the case from OP_PART on, and no ID read at the end
+        part_only = $test$plusargs("part_only");
+        skipping  = part_only;
         $readmemh($sformatf("%s/%s.cmd", case_dir, test_name), commands);
         $readmemh($sformatf("%s/%s.beats", case_dir, test_name), beats);
         $readmemh($sformatf("%s/%s.pix0", case_dir, test_name), expected0);
@@ -628,6 +787,9 @@
             b  = commands[pc + 2];
             c  = commands[pc + 3];
             pc += 4;
+            if (skipping && !(op inside {OP_HEADER, OP_WATCHDOG, OP_PART, OP_END})) begin
+                continue;
+            end
             case (op)
                 OP_HEADER: begin
                     beat_total     = a;
@@ -640,10 +802,54 @@
                 OP_WRITE: register_access(1'b1, a[11:0], b, word);
 
                 OP_READ: begin
-                    register_access(1'b0, a[11:0], 32'd0, word);
+                    if (start_scheduled || release_scheduled[0] || release_scheduled[1]) begin
+                        timed_read(a[11:0], word);
+                    end else begin
+                        register_access(1'b0, a[11:0], 32'd0, word);
+                    end
                     if ((word & c) !== b) begin
-                        fail($sformatf("read %03h: expected %08h under mask %08h, seen %08h",
-                                       a[11:0], b, c, word));
+                        fail($sformatf("read %03h: expected %08h under mask %08h, seen %08h (bits %08h differ)",
+                                       a[11:0], b, c, word, (word & c) ^ b));
+                    end
+                end
+
+                // The next beat, beat 0 of a volume, is held back, and so is
+                // a plane's tready, until the edges that the next read places
+                OP_SCHEDULE: begin
+                    if (a[7:0] == EVENT_START) begin
+                        if (!beats[beats_sent][32]) begin
+                            fail($sformatf("volume start scheduled on beat %0d without beam_first",
+                                           beats_sent));
+                        end
+                        start_scheduled  = 1'b1;
+                        start_offset     = b;
+                        start_edge       = EDGE_PENDING;
+                        start_taken_edge = EDGE_NONE;
+                        beat_target      = beats_sent + 1;
+                    end else begin
+                        release_scheduled[a[8]] = 1'b1;
+                        release_offset[a[8]]    = b;
+                        ready_from[a[8]]        = EDGE_PENDING;
+                        ready_until[a[8]]       = c;
+                        released_edge[a[8]]     = EDGE_NONE;
+                        ready_mode[a[8]]        = READY_FROM;
+                    end
+                end
+
+                // Start of a part that runs alone under +part_only: the beats
+                // and pixels of the case before it
+                OP_PART: begin
+                    if (skipping) begin
+                        skipping       = 1'b0;
+                        beats_sent     = a;
+                        beat_target    = a;
+                        pixel_index[0] = b;
+                        pixel_index[1] = c;
+                        $display("part of %s from beat %0d and pixels %0d and %0d", test_name, a,
+                                 b, c);
+                    end else if (beats_sent != a || pixel_index[0] != b || pixel_index[1] != c) begin
+                        fail($sformatf("part starts after %0d beats and pixels %0d and %0d, seen %0d, %0d and %0d",
+                                       a, b, c, beats_sent, pixel_index[0], pixel_index[1]));
                     end
                 end
 
@@ -858,7 +1064,7 @@
                     end
                 end
 
-                OP_CHECK_LINES: check_lines(a, b[0]);
+                OP_CHECK_LINES: check_lines(a, b);
 
                 OP_TEST_MODE: begin
                     @(posedge clk);
@@ -866,7 +1072,12 @@
                     test_mode = a[0];
                 end
 
-                OP_END: done = 1'b1;
+                OP_END: begin
+                    if (skipping) begin
+                        fail($sformatf("+part_only, but %s has no part", test_name));
+                    end
+                    done = 1'b1;
+                end
 
                 default: begin
                     fail($sformatf("unknown command %0h at %0d", op, pc - 4));
@@ -891,11 +1102,13 @@
         // These reads come last, so that the cases keep their phases of clk
         // against reg_clk.
         for (int p = 0; p < 2; p++) begin
-            check_lines(p, 1'b0);
+            check_lines(p, 0);
         end
-        register_access(1'b0, ADDR_ID, 32'd0, word);
-        if (word !== IDENTITY) begin
-            fail($sformatf("read %03h: ID %08h, expected %08h", ADDR_ID, word, IDENTITY));
+        if (!part_only) begin
+            register_access(1'b0, ADDR_ID, 32'd0, word);
+            if (word !== IDENTITY) begin
+                fail($sformatf("read %03h: ID %08h, expected %08h", ADDR_ID, word, IDENTITY));
+            end
         end
 
         if (measure_workload) begin
