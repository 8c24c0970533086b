diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -49,12 +49,18 @@
 OP_TEST_MODE   = 0x16
 OP_RESET_PULSE = 0x17
 OP_CHECK_LINES = 0x18
+OP_SCHEDULE    = 0x19
+OP_PART        = 0x1A
 
 READY_ALWAYS    = 0
 READY_ALTERNATE = 1
 READY_RANDOM    = 2
 READY_HOLD      = 3
 READY_UNTIL     = 4
+READY_FROM      = 5
+
+EVENT_START     = 0
+EVENT_RELEASE   = 1
 
 CENTRE = 1920           # 7.5 beams, u8.8
 ALL = 0xFFFFFFFF
@@ -198,6 +204,7 @@
             timeout = 8 * self.pending_pixels() + 20000
         self.command(OP_WAIT_PIXELS, len(self.block.stream[0]), len(self.block.stream[1]),
                      timeout)
+        self.block.leave_all()
 
     def ready(self, plane, mode, percent=100):
         self.command(OP_TREADY, plane, mode, percent)
@@ -229,6 +236,27 @@
         for plane in range(2):
             self.read(PLANE_BASE[plane] + LINES_OUT)
 
+    def wait_pixels(self, count0, count1, timeout):
+        """Waits until count0 and count1 pixels have left."""
+        self.command(OP_WAIT_PIXELS, count0, count1, timeout)
+        self.block.leave(0, count0)
+        self.block.leave(1, count1)
+
+    def schedule_start(self, offset):
+        """Beat 0 of the next volume is taken so that its frames start offset
+        edges after the access edge of the next read."""
+        self.command(OP_SCHEDULE, EVENT_START, offset)
+
+    def schedule_release(self, plane, offset, count):
+        """The plane's tready is held low and returns offset edges after the
+        access edge of the next read, until count pixels have left."""
+        self.command(OP_SCHEDULE, EVENT_RELEASE | plane << 8, offset, count)
+
+    def part(self):
+        """Start of a part that the testbench can run alone (+part_only)."""
+        self.command(OP_PART, len(self.beats), len(self.block.stream[0]),
+                     len(self.block.stream[1]))
+
     def check_beats(self, count):
         """The writer has taken count beats; the input register holds up to two more."""
         self.command(OP_CHECK_BEATS, count, count + INPUT_SLOTS)
@@ -962,7 +990,129 @@
     case.ready(0, READY_ALWAYS)
     case.wait_sent(20000)
     case.sync()
-    case.save(watchdog=120000)
+    frame_count_part(case)
+    case.save(watchdog=220000)
+
+
+def placed_read(case, seed, start_offset, release_offset):
+    """A read of plane 0's LINES_OUT at access edge A, with the next volume's
+    frame start at A + start_offset and the held frame of plane 0 leaving
+    from A + release_offset, one pixel an edge. An event counts for the read
+    when it comes before A. The rest of the volume follows, and the new frame
+    is held."""
+    stream = case.block.stream[0]
+    first = case.block.left[0]
+    count = len(stream) - first
+    assert count == case.block.working[0][LINES_PER_FRAME] and stream[first][2]
+    beats = case.pattern_volume(seed)
+    case.schedule_start(start_offset)
+    case.schedule_release(0, release_offset, first + count)
+    if start_offset < 0:
+        case.append(beats)
+    case.block.leave(0, first + min(max(-release_offset, 0), count))
+    case.read(PLANE_BASE[0] + LINES_OUT)
+    if start_offset >= 0:
+        case.append(beats)
+    case.block.leave(0, first + count)
+
+
+def frame_count_part(case):
+    """Bit 16 of LINES_OUT counts the frames whose first pixel has not left.
+
+    Plane 0 alone at R = 16 with frames of one pixel that needs the volume's
+    last beat. Without back-pressure the next volume starts before the old
+    pixel has left (Chaves-MPR Design Review, finding V7). Then frames of two
+    pixels are held by back-pressure, and reads are placed at edges against
+    the frame start and the return of tready.
+    """
+    case.part()
+    case.block.core_reset()
+    case.command(OP_CORE_RESET, 6, len(case.block.stream[0]), len(case.block.stream[1]))
+    start(case, 16, u88(14), u88(14))
+    case.geometry(0, (5.5, 5.5, 11.0), (0, 0, 0), (0, 0, 0), 1, 1)
+    assert [m.need for m, no_read, line_last, first in frame_of(case, 0).pixels] == [2047]
+    enable(case, 1, 1)
+    case.ready(0, READY_ALWAYS)
+    case.ready(1, READY_ALWAYS)
+    frame_count = PLANE_BASE[0] + FRAME_COUNT
+    lines_out = PLANE_BASE[0] + LINES_OUT
+
+    # Three volumes back to back. Each old pixel leaves after the next volume
+    # has started, and bit 16 must stay set for the frame that waits.
+    base = len(case.block.stream[0])
+    first_beat = len(case.beats)
+    case.append(case.pattern_volume(21))
+    case.append(case.pattern_volume(22))
+    third = case.pattern_volume(23)
+    case.command(OP_SEND_ASYNC, len(case.beats) + len(third), first_beat + 1, 20000)
+    case.wait_pixels(base + 1, 0, 20000)
+    case.read(lines_out)
+    case.read(frame_count)
+    case.append(third)
+    case.wait_pixels(base + 2, 0, 20000)
+    case.read(lines_out)
+    case.read(frame_count)
+    assert case.block.read(lines_out) == 0x10001
+    case.wait_sent(20000)
+    case.sync()
+    case.read(lines_out)
+
+    # Frames of two lines of one pixel, each held at its first pixel until
+    # the next volume has been placed against a read
+    case.geometry(0, (5.5, 5.5, 11.0), (0, 0, 0), (0, 0, 0.25), 1, 2)
+    assert [m.need for m, no_read, line_last, first in frame_of(case, 0).pixels] == [2047] * 2
+    enable(case, 1, 1)
+    case.hold_at(0, len(case.block.stream[0]))
+    case.send(case.pattern_volume(30))
+    case.wait(50)
+    case.check_valid(0)
+
+    # The old first pixel leaves one edge before the read, k edges after
+    # the frame start: k = 0 is a start at the edge of the tuser transfer,
+    # and k = -1 a start at the access edge
+    seed = 31
+    for k in range(-1, 13):
+        placed_read(case, seed, -1 - k, -1)
+        case.wait_sent(20000)
+        case.wait(50)
+        case.check_valid(0)
+        seed += 1
+
+    # Reads at the frame start and at the tuser transfer, with the frame
+    # before waiting or not, and later reads of frames started before the
+    # old first pixel left
+    for start_offset, release_offset, later in ((0, 3, True), (-1, 2, True), (-3, 0, True),
+                                                (0, 0, False), (0, -5, False),
+                                                (-1, -6, False), (2, 0, False)):
+        placed_read(case, seed, start_offset, release_offset)
+        if later:
+            case.read(lines_out)
+        case.wait_sent(20000)
+        case.wait(50)
+        case.check_valid(0)
+        seed += 1
+
+    case.ready(0, READY_ALWAYS)
+    case.sync()
+    case.read(lines_out)
+    case.read(frame_count)
+
+    # Sixteen frames of one pixel wait behind the held stream, so that the
+    # count takes every bit, and a core reset then clears it
+    case.geometry(0, (5.5, 5.5, 11.0), (0, 0, 0), (0, 0, 0), 1, 1)
+    enable(case, 1, 1)
+    case.hold_at(0, len(case.block.stream[0]))
+    for count in range(1, 17):
+        case.send(case.pattern_volume(seed))
+        seed += 1
+        if count in (4, 8, 16):
+            case.read(lines_out)
+    case.check_valid(0)
+    case.block.core_reset()
+    case.command(OP_CORE_RESET, 6, len(case.block.stream[0]), len(case.block.stream[1]))
+    case.ready(0, READY_ALWAYS)
+    case.read(lines_out)
+    case.read(frame_count)
 
 
 def case_slice():
diff -ru a/model/mpr_model.py b/model/mpr_model.py
--- a/model/mpr_model.py
+++ b/model/mpr_model.py
@@ -11,7 +11,7 @@
 # Register map
 # ----------------------------------------------------------------------------
 
-ID_VALUE        = 0x4D505202
+ID_VALUE        = 0x4D505203
 
 ADDR_ID         = 0x000
 ADDR_CONTROL    = 0x001
@@ -43,7 +43,8 @@
 CURVATURE       = 0x10
 LINES_OUT       = 0x11
 
-# LINES_OUT holds the count in [11:0] and the waiting flag in bit 16
+# LINES_OUT holds the count in [11:0], and bit 16 is set while a started
+# frame has not sent its first pixel
 LINES_WAITING   = 1 << 16
 
 GEOMETRY_MASK = {
@@ -304,7 +305,8 @@
 
     Register writes, beats and resets are applied in the order in which the
     testbench guarantees them to take effect. Expected pixels collect in
-    self.stream[plane] as port words.
+    self.stream[plane] as port words, and leave() marks those that have left
+    the stream, which LINES_OUT follows.
     """
 
     def __init__(self):
@@ -318,7 +320,9 @@
         self.late_flag = [False, False]
         self.late_count = [0, 0]
         self.frame_count = [0, 0]
-        self.lines_out = [0, 0]
+        self.lines = [0, 0]
+        self.frames_waiting = [0, 0]
+        self.left = [len(stream) for stream in self.stream]
         self.range_samples = 16
         self.centres = [0, 0]
         self.scales = [0, 0]
@@ -376,8 +380,8 @@
     def read(self, address):
         """Frame-in-progress bits read 0: reads are placed between frames.
 
-        LINES_OUT reads as it stands once every pixel of the closed volumes has
-        left, and with the waiting flag of a frame started since.
+        LINES_OUT reads the pixels that have left so far (leave()) and the
+        frames started since the last core reset.
         """
         if address == ADDR_ID:
             return ID_VALUE
@@ -406,10 +410,34 @@
             if offset == FRAME_COUNT:
                 return self.frame_count[plane]
             if offset == LINES_OUT:
-                return self.lines_out[plane]
+                waiting = LINES_WAITING if self.frames_waiting[plane] else 0
+                return waiting | self.lines[plane]
         return 0
 
     # ------------------------------------------------------------------
+    # Pixels leaving the streams
+    # ------------------------------------------------------------------
+
+    def leave(self, plane, count):
+        """The first count pixels of the plane's stream have left.
+
+        A pixel with tuser restarts the line count and takes one frame off the
+        frames waiting, and every other pixel with tlast adds a line.
+        """
+        for data, last, user, frame_last in self.stream[plane][self.left[plane]:count]:
+            if user:
+                assert self.frames_waiting[plane] > 0, "first pixel of a frame never started"
+                self.frames_waiting[plane] -= 1
+                self.lines[plane] = int(last)
+            elif last:
+                self.lines[plane] += 1
+        self.left[plane] = max(self.left[plane], count)
+
+    def leave_all(self):
+        for plane in range(2):
+            self.leave(plane, len(self.stream[plane]))
+
+    # ------------------------------------------------------------------
     # Beat stream
     # ------------------------------------------------------------------
 
@@ -448,7 +476,7 @@
                 frame = Frame(geometry, self.working_grid[plane], self.volume_range)
                 self.frames[plane] = frame
                 self.frame_count[plane] = (self.frame_count[plane] + 1) & 0xFFFF
-                self.lines_out[plane] |= LINES_WAITING
+                self.frames_waiting[plane] += 1
                 if frame.late:
                     self.late_flag[plane] = True
                 self.late_count[plane] = min(self.late_count[plane] + frame.late, 0xFFFF)
@@ -467,7 +495,6 @@
             if frame is not None:
                 self.stream[plane].extend(frame.entries(self.samples, self.beat_count))
                 self.short_of_data[plane] += frame.short_of_data(self.beat_count)
-                self.lines_out[plane] = frame.lines
             self.frames[plane] = None
         self.in_volume = False
 
@@ -614,9 +641,33 @@
            (0, True))
     expect("early close: the held beat starts a volume", (block.in_volume, block.beat_count),
            (True, 1))
+    expect("early close: LINES_OUT before any pixel left, two frames waiting",
+           block.read(PLANE_BASE[0] + LINES_OUT), LINES_WAITING)
+    block.leave(0, len(stream))
     expect("early close: LINES_OUT 1 line, next frame waiting",
            block.read(PLANE_BASE[0] + LINES_OUT), LINES_WAITING | 1)
 
+    # Bit 16 stays set while any started frame has not sent its first pixel,
+    # also when the next volume starts before the pixel of the frame before
+    # has left
+    block = Block()
+    block.write(PLANE_BASE[0] + ORIGIN_Z, coordinate(4.0))
+    block.write(PLANE_BASE[0] + PIXELS_PER_LINE, 1)
+    block.write(PLANE_BASE[0] + LINES_PER_FRAME, 1)
+    block.write(ADDR_CONTROL, 0x101)
+    lines_out = PLANE_BASE[0] + LINES_OUT
+    for volume in range(2):
+        for index in range(128 * 16):
+            block.beat(index == 0, 0)
+    expect("two frames started, no pixel out", block.read(lines_out), LINES_WAITING)
+    block.leave(0, 1)
+    expect("first frame's pixel out, second frame waiting", block.read(lines_out),
+           LINES_WAITING | 1)
+    block.leave(0, 2)
+    expect("both pixels out", block.read(lines_out), 1)
+    block.core_reset()
+    expect("core reset clears LINES_OUT", block.read(lines_out), 0)
+
     # Commit: geometry and grid writes disarm, the grid is copied per plane
     block = Block()
     block.write(ADDR_CONTROL, 0x303)
