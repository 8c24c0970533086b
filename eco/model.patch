diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -15,7 +15,7 @@
                        ADDR_STATUS, ADDR_RANGE, ADDR_AZ_CENTRE, ADDR_EL_CENTRE, ADDR_AZ_SCALE,
                        ADDR_EL_SCALE, ORIGIN_X, ORIGIN_Y, ORIGIN_Z, PIXEL_STEP_X, LINE_STEP_X,
                        STEP_DELTA_X, CURVATURE, PIXELS_PER_LINE, LINES_PER_FRAME, LATE_COUNT,
-                       FRAME_COUNT, GEOMETRY_MASK, arc_geometry, coordinate)
+                       FRAME_COUNT, LINES_OUT, GEOMETRY_MASK, arc_geometry, coordinate)
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASE_DIR = os.path.join(ROOT, "tests", "cases")
@@ -48,11 +48,13 @@
 OP_CHECK_BEATS = 0x15
 OP_TEST_MODE   = 0x16
 OP_RESET_PULSE = 0x17
+OP_CHECK_LINES = 0x18
 
 READY_ALWAYS    = 0
 READY_ALTERNATE = 1
 READY_RANDOM    = 2
 READY_HOLD      = 3
+READY_UNTIL     = 4
 
 CENTRE = 1920           # 7.5 beams, u8.8
 ALL = 0xFFFFFFFF
@@ -173,6 +175,17 @@
         else:
             self.command(OP_SEND_ASYNC, len(self.beats), base + taken_before_return, timeout)
 
+    def send_first(self, beats, timeout):
+        """Adds a volume but offers only its first beat, which starts the volume."""
+        base = len(self.beats)
+        self.append(beats)
+        self.command(OP_SEND_ASYNC, base + 1, base + 1, timeout)
+        return base + 1
+
+    def offer_all(self, taken):
+        """Offers every beat so far and returns at once; taken of them are already in."""
+        self.command(OP_SEND_ASYNC, len(self.beats), taken, 0)
+
     def wait_sent(self, timeout):
         self.command(OP_SEND, len(self.beats), timeout)
 
@@ -189,6 +202,10 @@
     def ready(self, plane, mode, percent=100):
         self.command(OP_TREADY, plane, mode, percent)
 
+    def hold_at(self, plane, count):
+        """tready high until count pixels of the plane have left, then low."""
+        self.command(OP_TREADY, plane, READY_UNTIL, count)
+
     def pace(self, percent):
         self.command(OP_PACE, percent)
 
@@ -199,6 +216,19 @@
         """The plane's stream is held off with pixels pending: tvalid must be high."""
         self.command(OP_CHECK_VALID, plane)
 
+    def check_lines(self, plane, waiting=False):
+        """LINES_OUT against the testbench's own count of the plane's transfers.
+
+        Waiting is the flag as it stands when the read is raised: set from the
+        start of a frame until its first pixel leaves.
+        """
+        self.command(OP_CHECK_LINES, plane, int(waiting))
+
+    def read_lines(self):
+        """LINES_OUT of both planes from the model, once every pixel has left."""
+        for plane in range(2):
+            self.read(PLANE_BASE[plane] + LINES_OUT)
+
     def check_beats(self, count):
         """The writer has taken count beats; the input register holds up to two more."""
         self.command(OP_CHECK_BEATS, count, count + INPUT_SLOTS)
@@ -294,6 +324,7 @@
     case.read(ADDR_ID)
     case.wait(20000)
     case.read(ADDR_CONTROL)
+    case.read_lines()
     case.save(watchdog=30000)
 
 
@@ -310,6 +341,7 @@
     case.sync()
     case.read(PLANE_BASE[0] + FRAME_COUNT)
     case.read(PLANE_BASE[1] + FRAME_COUNT)
+    case.read_lines()
     case.save(watchdog=45000)
 
 
@@ -323,7 +355,16 @@
     case.ready(0, READY_RANDOM, 55)
     case.ready(1, READY_RANDOM, 35)
     case.pace(60)
-    case.send(case.volume_beats())
+
+    # LINES_OUT read while both streams move, halfway through the frames
+    beats = case.volume_beats()
+    case.send(beats, wait=False, taken_before_return=1)
+    timeout = 8 * len(beats) + 4 * case.pending_pixels() + 20000
+    case.command(OP_WAIT_PIXELS, len(case.block.stream[0]) // 2, len(case.block.stream[1]) // 2,
+                 timeout)
+    for plane in range(2):
+        case.check_lines(plane)
+    case.wait_sent(timeout)
 
     # Second frame from a rotated geometry with negative steps
     case.geometry(0, (3.2, 1.0, 4.0), (-0.16, 0.03, 0.05), (0.02, -0.08, 0.6), 44, 36)
@@ -332,6 +373,7 @@
     case.sync()
     case.read(PLANE_BASE[0] + FRAME_COUNT)
     case.read(PLANE_BASE[1] + FRAME_COUNT)
+    case.read_lines()
     case.read(PLANE_BASE[0] + LATE_COUNT)
     case.read(PLANE_BASE[1] + LATE_COUNT)
     case.save(watchdog=120000)
@@ -402,6 +444,15 @@
     return max(m.k1 for m in inside), min(m.k0 for m in inside), frame.late
 
 
+def starved(case, held, plane, held_pixels):
+    """True when the plane's first pixel reads a pair beyond the window that the
+    held plane's first pixels open, so that nothing of its frame can leave."""
+    pixels = frame_of(case, held).pixels[:held_pixels]
+    high = max([m.k1 for m, no_read, line_last, first in pixels if not m.outside] + [0])
+    m, no_read, line_last, first = frame_of(case, plane).pixels[0]
+    return not no_read and m.k1 > high + 2
+
+
 def case_planes():
     case = Case("planes", 106)
     start(case, 64, u88(14), u88(7))
@@ -412,6 +463,7 @@
     # pixels, so a window that followed plane 1 would overwrite plane 0's data.
     raster_xz(case, 0, 4.0, 1.9, 1.8, 128, 16)
     raster_yz(case, 1, 40.0, 2.5, 9.0, 256, 8)
+    assert starved(case, 0, 1, 1000)
     enable(case, 3, 3)
     case.send(case.volume_beats(), wait=False, taken_before_return=1)
     case.command(OP_WAIT_PIXELS, 600, 0, 40000)
@@ -419,26 +471,72 @@
     case.wait(hold)
     case.check_valid(0)
     case.read(ADDR_STATUS, mask=0x300, expected=0x300)
+
+    # LINES_OUT of the held plane within its frame, and of the deep plane,
+    # whose frame has started with no pixel out
+    case.check_lines(0)
+    case.check_lines(1, waiting=True)
     case.check_valid(0)
-    case.ready(0, READY_ALWAYS)
+
+    # Plane 0 runs on to the last pixel of its frame, which is held
+    start_pixels = [len(stream) for stream in case.block.stream]
     bound = hold + 2 * (128 * 64 + case.pending_pixels())
     case.notes.append("completion bound %d cycles" % bound)
+    data, line_last, frame_first, frame_last = case.block.stream[0][-1]
+    assert line_last and frame_last
+    case.hold_at(0, start_pixels[0] - 1)
     case.wait_sent(bound)
-    case.sync(bound)
+    case.command(OP_WAIT_PIXELS, start_pixels[0] - 1, start_pixels[1], bound)
+    case.wait(40)
+    case.command(OP_CHECK_COUNT, start_pixels[0] - 1, start_pixels[1])
+    case.check_valid(0)
 
     # Roles swapped: plane 1 shallow and held, plane 0 deep
     raster_xz(case, 0, 30.0, 2.0, 1.8, 128, 16)
     raster_yz(case, 1, 4.0, 4.0, 9.0, 256, 8)
+    assert starved(case, 1, 0, 1000)
     enable(case, 3, 3)
-    start_pixels = [len(stream) for stream in case.block.stream]
-    case.send(case.volume_beats(), wait=False, taken_before_return=1)
+
+    # The next volume starts under the held pixel, whose frame has one line
+    # still to count. Its beam_first alone is offered, so plane 0's new frame
+    # waits for residency. Plane 1 is held at its first pixel, because its
+    # new frame begins with pixels outside the grid, which need no data.
+    case.hold_at(1, start_pixels[1])
+    taken = case.send_first(case.volume_beats(), bound)
+    case.wait(40)
+    case.read(PLANE_BASE[0] + FRAME_COUNT)
+    case.check_valid(0)
+    case.check_lines(0, waiting=True)
+    case.check_lines(1, waiting=True)
+
+    # Released, the old frame's full count stays flagged waiting
+    case.hold_at(0, start_pixels[0])
+    case.command(OP_WAIT_PIXELS, start_pixels[0], start_pixels[1], 200)
+    case.check_lines(0, waiting=True)
+
+    # A long wait for residency with nothing on either stream
+    case.wait(hold)
+    case.command(OP_CHECK_COUNT, start_pixels[0], start_pixels[1])
+    case.check_lines(0, waiting=True)
+
+    # Plane 0 is held again after the new frame's first pixel
+    case.hold_at(0, start_pixels[0] + 1)
+    case.ready(1, READY_ALWAYS)
+    case.offer_all(taken)
     case.command(OP_WAIT_PIXELS, start_pixels[0], start_pixels[1] + 600, 40000)
     case.ready(1, READY_HOLD)
     case.wait(hold)
     case.check_valid(1)
     case.read(ADDR_STATUS, mask=0x300, expected=0x300)
+
+    # The deep plane still shows its last frame's 16 lines, flagged waiting
+    case.check_lines(1)
+    case.check_lines(0, waiting=True)
     case.check_valid(1)
     case.ready(1, READY_ALWAYS)
+    case.command(OP_WAIT_PIXELS, start_pixels[0] + 1, 0, bound)
+    case.check_lines(0)
+    case.ready(0, READY_ALWAYS)
     case.wait_sent(bound)
     case.sync(bound)
     case.read(ADDR_STATUS)
@@ -494,6 +592,8 @@
     case.command(OP_CORE_RESET, 6, len(case.block.stream[0]), len(case.block.stream[1]))
     case.read(ADDR_RANGE)
     case.ready(1, READY_ALWAYS)
+    for plane in range(2):
+        case.check_lines(plane)
     case.read(ADDR_CONTROL)
     case.read(ADDR_STATUS)
     case.read(PLANE_BASE[0] + FRAME_COUNT)
@@ -511,6 +611,7 @@
     case.sync()
     case.read(ADDR_STATUS)
     case.read(PLANE_BASE[0] + FRAME_COUNT)
+    case.read_lines()
 
     # Early close: a misplaced beam_first right after the beat that the last
     # pixel below beat 700 needs, while both planes wait for pair 3. That
@@ -650,6 +751,7 @@
     case.sync()
     case.read(PLANE_BASE[0] + FRAME_COUNT)
     case.read(PLANE_BASE[1] + FRAME_COUNT)
+    case.read_lines()
     case.save(watchdog=60000)
 
 
@@ -679,9 +781,12 @@
         case.read(base + LATE_COUNT)
         case.write(base + FRAME_COUNT, 0xFFFF)
         case.read(base + FRAME_COUNT)
-    for address in (0x008, 0x0FF, 0x111, 0x1FF, 0x211, 0x300, 0x801, 0xFFF):
+    for address in (0x008, 0x0FF, 0x112, 0x11F, 0x1FF, 0x212, 0x21F, 0x300, 0x801, 0xFFF):
         case.write(address, 0xFFFFFFFF)
         case.read(address)
+    for plane in range(2):
+        case.write(PLANE_BASE[plane] + LINES_OUT, 0xFFFFFFFF)
+        case.read(PLANE_BASE[plane] + LINES_OUT)
     case.write(ADDR_STATUS, 0xFFFFFFFF)
     case.read(ADDR_STATUS)
     case.write(ADDR_CONTROL, 0x3)
@@ -700,6 +805,11 @@
     case.read(ADDR_CONTROL)
     case.read(PLANE_BASE[1] + FRAME_COUNT)
 
+    # LINES_OUT is read only, and a plane with zero lines starts no frame
+    case.read_lines()
+    case.write(PLANE_BASE[0] + LINES_OUT, 0)
+    case.read(PLANE_BASE[0] + LINES_OUT)
+
     # Geometry rewritten and committed while a frame runs
     case.send(case.volume_beats(), wait=False, taken_before_return=64)
     raster_xz(case, 0, 2.5, 0.4, 1.0, 18, 24, y=0.3)
@@ -800,6 +910,10 @@
     case.send(beats[905:])
     case.sync()
 
+    # A frame of one pixel, with tuser and tlast together, is one line
+    case.read_lines()
+    case.check_lines(0)
+
     # 4096 pixels at r = 3, all resident once the writer reaches pair 2
     case.geometry(0, (-1.2, 0, 3.0), (2.4 / 255, 0, 0), (0, 0, 0), 256, 16)
     enable(case, 1, 1)
diff -ru a/model/mpr_model.py b/model/mpr_model.py
--- a/model/mpr_model.py
+++ b/model/mpr_model.py
@@ -11,7 +11,7 @@
 # Register map
 # ----------------------------------------------------------------------------
 
-ID_VALUE        = 0x4D505201
+ID_VALUE        = 0x4D505202
 
 ADDR_ID         = 0x000
 ADDR_CONTROL    = 0x001
@@ -41,6 +41,10 @@
 STEP_DELTA_Y    = 0x0E
 STEP_DELTA_Z    = 0x0F
 CURVATURE       = 0x10
+LINES_OUT       = 0x11
+
+# LINES_OUT holds the count in [11:0] and the waiting flag in bit 16
+LINES_WAITING   = 1 << 16
 
 GEOMETRY_MASK = {
     ORIGIN_X:        0xFFFFFF,
@@ -256,6 +260,7 @@
 
     def __init__(self, geometry, grid, range_samples):
         centres, scales = grid
+        self.lines = geometry[LINES_PER_FRAME]
         self.pixels = []
         self.late = 0
         high_water = 0
@@ -313,6 +318,7 @@
         self.late_flag = [False, False]
         self.late_count = [0, 0]
         self.frame_count = [0, 0]
+        self.lines_out = [0, 0]
         self.range_samples = 16
         self.centres = [0, 0]
         self.scales = [0, 0]
@@ -368,7 +374,11 @@
                     self.late_count[plane] = 0
 
     def read(self, address):
-        """Frame-in-progress bits read 0: reads are placed between frames."""
+        """Frame-in-progress bits read 0: reads are placed between frames.
+
+        LINES_OUT reads as it stands once every pixel of the closed volumes has
+        left, and with the waiting flag of a frame started since.
+        """
         if address == ADDR_ID:
             return ID_VALUE
         if address == ADDR_CONTROL:
@@ -395,6 +405,8 @@
                 return self.late_count[plane]
             if offset == FRAME_COUNT:
                 return self.frame_count[plane]
+            if offset == LINES_OUT:
+                return self.lines_out[plane]
         return 0
 
     # ------------------------------------------------------------------
@@ -436,6 +448,7 @@
                 frame = Frame(geometry, self.working_grid[plane], self.volume_range)
                 self.frames[plane] = frame
                 self.frame_count[plane] = (self.frame_count[plane] + 1) & 0xFFFF
+                self.lines_out[plane] |= LINES_WAITING
                 if frame.late:
                     self.late_flag[plane] = True
                 self.late_count[plane] = min(self.late_count[plane] + frame.late, 0xFFFF)
@@ -454,6 +467,7 @@
             if frame is not None:
                 self.stream[plane].extend(frame.entries(self.samples, self.beat_count))
                 self.short_of_data[plane] += frame.short_of_data(self.beat_count)
+                self.lines_out[plane] = frame.lines
             self.frames[plane] = None
         self.in_volume = False
 
@@ -566,6 +580,11 @@
         expect("arc in plane %s: last tangent of each line" % plane, ends, [0.5, 0.5])
     print("     arc in plane 0.6: worst range error %.3f samples" % worst)
 
+    # LINES_OUT is read only and resets to 0
+    block = Block()
+    block.write(PLANE_BASE[1] + LINES_OUT, 0xFFF)
+    expect("LINES_OUT resets to 0, writes ignored", block.read(PLANE_BASE[1] + LINES_OUT), 0)
+
     # Early close: the misplaced beam_first comes after 700 beats. Pixels at
     # 2 to 14 samples on the axis need beat 256*k1 + 136, so only r <= 4
     # (six pixels) have their data.
@@ -595,6 +614,8 @@
            (0, True))
     expect("early close: the held beat starts a volume", (block.in_volume, block.beat_count),
            (True, 1))
+    expect("early close: LINES_OUT 1 line, next frame waiting",
+           block.read(PLANE_BASE[0] + LINES_OUT), LINES_WAITING | 1)
 
     # Commit: geometry and grid writes disarm, the grid is copied per plane
     block = Block()
