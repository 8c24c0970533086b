#!/usr/bin/env python3
# ============================================================================
# mpr_model.py
# Bit-exact reference model of chaves_mpr at its ports
# ============================================================================

import math
import sys

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ID_VALUE        = 0x4D505203

ADDR_ID         = 0x000
ADDR_CONTROL    = 0x001
ADDR_STATUS     = 0x002
ADDR_RANGE      = 0x003
ADDR_AZ_CENTRE  = 0x004
ADDR_EL_CENTRE  = 0x005
ADDR_AZ_SCALE   = 0x006
ADDR_EL_SCALE   = 0x007

PLANE_BASE      = (0x100, 0x200)

ORIGIN_X        = 0x00
ORIGIN_Y        = 0x01
ORIGIN_Z        = 0x02
PIXEL_STEP_X    = 0x03
PIXEL_STEP_Y    = 0x04
PIXEL_STEP_Z    = 0x05
LINE_STEP_X     = 0x06
LINE_STEP_Y     = 0x07
LINE_STEP_Z     = 0x08
PIXELS_PER_LINE = 0x09
LINES_PER_FRAME = 0x0A
LATE_COUNT      = 0x0B
FRAME_COUNT     = 0x0C
STEP_DELTA_X    = 0x0D
STEP_DELTA_Y    = 0x0E
STEP_DELTA_Z    = 0x0F
CURVATURE       = 0x10
LINES_OUT       = 0x11

# LINES_OUT holds the count in [11:0], and bit 16 is set while a started
# frame has not sent its first pixel
LINES_WAITING   = 1 << 16

GEOMETRY_MASK = {
    ORIGIN_X:        0xFFFFFF,
    ORIGIN_Y:        0xFFFFFF,
    ORIGIN_Z:        0xFFFFFF,
    PIXEL_STEP_X:    0xFFFFFF,
    PIXEL_STEP_Y:    0xFFFFFF,
    PIXEL_STEP_Z:    0xFFFFFF,
    LINE_STEP_X:     0xFFFFFF,
    LINE_STEP_Y:     0xFFFFFF,
    LINE_STEP_Z:     0xFFFFFF,
    PIXELS_PER_LINE: 0xFFF,
    LINES_PER_FRAME: 0xFFF,
    STEP_DELTA_X:    0xFFFFFF,
    STEP_DELTA_Y:    0xFFFFFF,
    STEP_DELTA_Z:    0xFFFFFF,
    CURVATURE:       0xFFFFFF,
}

GRID_ADDRESSES = (ADDR_AZ_CENTRE, ADDR_EL_CENTRE, ADDR_AZ_SCALE, ADDR_EL_SCALE)

# Window history below the high-water pair, in pairs
HISTORY_PAIRS = 5

COORD_BITS = 24
COORD_MASK = (1 << COORD_BITS) - 1

# Walker accumulators carry 12 more fraction bits than a coordinate
WALK_BITS = 36
WALK_MASK = (1 << WALK_BITS) - 1

# One coordinate unit is two range samples
SAMPLES_PER_UNIT = 2
RANGE_SHIFT      = 6


# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------

def to_signed(value, bits=COORD_BITS):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fixed(value, fraction_bits=12, bits=COORD_BITS):
    """Real number to a two's complement field, truncated toward zero."""
    return int(value * (1 << fraction_bits)) & ((1 << bits) - 1)


def rounded(value, fraction_bits, bits=COORD_BITS):
    """Real number to a two's complement field, rounded to nearest."""
    field = int(round(value * (1 << fraction_bits)))
    assert -(1 << (bits - 1)) <= field < (1 << (bits - 1)), "%g does not fit" % value
    return field & ((1 << bits) - 1)


def coordinate(samples):
    """Distance in range samples to a coordinate field."""
    return fixed(samples / SAMPLES_PER_UNIT)


def clamp_range(value):
    value &= 0xFFFFFFFF
    return min(max(value, 16), 4096) & ~1


def lerp(low, high, weight):
    return (low * (256 - weight) + high * weight + 128) >> 8


def tangent(u, z):
    """Returns (q, out_of_range) for one tangent, z > 0."""
    magnitude = abs(u)
    if magnitude >= 8 * z:
        return 0, True
    q = (magnitude * 4096) // z
    return (-q if u < 0 else q), False


# ----------------------------------------------------------------------------
# Inverse mapper
# ----------------------------------------------------------------------------

class Mapped:
    __slots__ = ("outside", "a", "e", "r", "wa", "we", "wr", "k0", "k1", "need",
                 "A", "E", "Rq")


def map_pixel(x, y, z, centres, scales, range_samples):
    """x, y, z are 24-bit fields; centres and scales are (azimuth, elevation)."""
    x = to_signed(x)
    y = to_signed(y)
    z = to_signed(z)
    result = Mapped()

    outside = z <= 0
    q_x = q_y = 0
    if not outside:
        q_x, out_x = tangent(x, z)
        q_y, out_y = tangent(y, z)
        outside = out_x or out_y

    A = centres[0] + ((q_x * scales[0]) >> 12)
    E = centres[1] + ((q_y * scales[1]) >> 12)
    a, wa = A >> 8, A & 255
    e, we = E >> 8, E & 255
    outside = outside or a < 0 or a > 14 or e < 0 or e > 14

    square_sum = x * x + y * y + z * z
    scaled = square_sum >> RANGE_SHIFT
    if scaled >= 1 << 40:
        Rq = (1 << 20) - 1
        outside = True
    else:
        Rq = math.isqrt(scaled)
    r, wr = Rq >> 8, Rq & 255
    outside = outside or r > range_samples - 2

    result.outside = outside
    result.A, result.E, result.Rq = A, E, Rq
    result.a, result.e, result.r = a, e, r
    result.wa, result.we, result.wr = wa, we, wr
    result.k0 = r >> 1
    result.k1 = (r + 1) >> 1
    result.need = 256 * result.k1 + 16 * (e + 1) + (a + 1)
    return result


def interpolate(samples, m):
    """samples[beam][s] with beam = 16 * e + a."""
    u = []
    for de in (0, 1):
        v = []
        for da in (0, 1):
            beam = 16 * (m.e + de) + (m.a + da)
            low = samples[beam][m.r]
            high = samples[beam][m.r + 1]
            v.append(lerp(low, high, m.wr))
        u.append(lerp(v[0], v[1], m.wa))
    return lerp(u[0], u[1], m.we)


# ----------------------------------------------------------------------------
# Plane frame
# ----------------------------------------------------------------------------

def walk(geometry):
    """Yields (x, y, z, line_last, frame_first) in walk order."""
    pixels = geometry[PIXELS_PER_LINE]
    lines = geometry[LINES_PER_FRAME]
    curvature = geometry[CURVATURE]
    line_start = [geometry[ORIGIN_X + c] for c in range(3)]
    line_step = [geometry[LINE_STEP_X + c] for c in range(3)]
    line_delta = [(geometry[PIXEL_STEP_X + c] << 12) & WALK_MASK for c in range(3)]
    delta_step = [to_signed(geometry[STEP_DELTA_X + c]) & WALK_MASK for c in range(3)]
    for j in range(lines):
        point = [line_start[c] << 12 for c in range(3)]
        delta = list(line_delta)
        for i in range(pixels):
            yield (point[0] >> 12, point[1] >> 12, point[2] >> 12,
                   i == pixels - 1, (i == 0 and j == 0))
            for c in range(3):
                point[c] = (point[c] + delta[c]) & WALK_MASK
                bend = (curvature * to_signed(point[c] >> 12)) >> 20
                delta[c] = (delta[c] - bend) & WALK_MASK
        for c in range(3):
            line_start[c] = (line_start[c] + line_step[c]) & COORD_MASK
            line_delta[c] = (line_delta[c] + delta_step[c]) & WALK_MASK


def arc_geometry(range_start, range_step, first_angle, angle_step, pixels, lines, plane="xz"):
    """Register values for lines of constant range about the apex.

    Distances are in range samples and angles in radians, measured from the
    z axis toward the lateral axis. The plane is "xz", "yz", or an angle in
    radians by which the x-z plane is turned about the z axis.
    """
    if plane == "xz":
        lateral = (1.0, 0.0)
    elif plane == "yz":
        lateral = (0.0, 1.0)
    else:
        lateral = (math.cos(plane), math.sin(plane))

    def point(radius, angle):
        side = radius * math.sin(angle) / SAMPLES_PER_UNIT
        return (side * lateral[0], side * lateral[1],
                radius * math.cos(angle) / SAMPLES_PER_UNIT)

    start = point(range_start, first_angle)
    chord = [b - a for a, b in zip(start, point(range_start, first_angle + angle_step))]
    line_step = point(range_step, first_angle)
    chord_step = [b - a for a, b in zip(line_step,
                                        point(range_step, first_angle + angle_step))]
    curvature = 2.0 * (1.0 - math.cos(angle_step))

    geometry = {PIXELS_PER_LINE: pixels, LINES_PER_FRAME: lines}
    for c in range(3):
        geometry[ORIGIN_X + c] = rounded(start[c], 12)
        geometry[PIXEL_STEP_X + c] = rounded(chord[c], 12)
        geometry[LINE_STEP_X + c] = rounded(line_step[c], 12)
        geometry[STEP_DELTA_X + c] = rounded(chord_step[c], 24)
    geometry[CURVATURE] = int(round(curvature * 2 ** 32))
    assert geometry[CURVATURE] <= 0xFFFFFF, "angle per pixel too large"
    return geometry


class Frame:
    """One plane's frame: mapping and lateness are fixed at the volume start."""

    def __init__(self, geometry, grid, range_samples):
        centres, scales = grid
        self.lines = geometry[LINES_PER_FRAME]
        self.pixels = []
        self.late = 0
        high_water = 0
        for x, y, z, line_last, frame_first in walk(geometry):
            m = map_pixel(x, y, z, centres, scales, range_samples)
            late = False
            if not m.outside:
                high_water = max(high_water, m.k1)
                late = m.k0 + HISTORY_PAIRS < high_water
            if late:
                self.late += 1
            self.pixels.append((m, m.outside or late, line_last, frame_first))

    def entries(self, samples, beats_written):
        """Expected port words (data, tlast, tuser, frame_last).

        A volume closed early by a misplaced beam_first has fewer beats
        written than it needs: pixels that are still short of data leave as 0.
        """
        result = []
        count = len(self.pixels)
        for index, (m, no_read, line_last, frame_first) in enumerate(self.pixels):
            if no_read or m.need >= beats_written:
                data = 0
            else:
                data = interpolate(samples, m)
            result.append((data, line_last, frame_first, index == count - 1))
        return result

    def short_of_data(self, beats_written):
        return sum(1 for m, no_read, _, _ in self.pixels
                   if not no_read and m.need >= beats_written)


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class Block:
    """The block as seen at its ports, without timing.

    Register writes, beats and resets are applied in the order in which the
    testbench guarantees them to take effect. Expected pixels collect in
    self.stream[plane] as port words, and leave() marks those that have left
    the stream, which LINES_OUT follows.
    """

    def __init__(self):
        self.stream = ([], [])
        self.core_reset()

    def core_reset(self):
        self.enable = [False, False]
        self.armed = [False, False]
        self.framing_error = False
        self.late_flag = [False, False]
        self.late_count = [0, 0]
        self.frame_count = [0, 0]
        self.lines = [0, 0]
        self.frames_waiting = [0, 0]
        self.left = [len(stream) for stream in self.stream]
        self.range_samples = 16
        self.centres = [0, 0]
        self.scales = [0, 0]
        self.programmed = [dict((k, 0) for k in GEOMETRY_MASK) for _ in range(2)]
        self.working = [dict((k, 0) for k in GEOMETRY_MASK) for _ in range(2)]
        self.working_grid = [((0, 0), (0, 0)) for _ in range(2)]
        self.in_volume = False
        self.volume_done = False
        self.volume_range = 16
        self.beat_count = 0
        self.samples = None
        self.frames = [None, None]
        self.short_of_data = [0, 0]

    # ------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------

    def write(self, address, value):
        value &= 0xFFFFFFFF
        if address == ADDR_CONTROL:
            self.enable = [bool(value & 1), bool(value & 2)]
            if value & 0x100:
                self.armed[0] = True
            if value & 0x200:
                self.armed[1] = True
        elif address == ADDR_STATUS:
            if value & 1:
                self.framing_error = False
            if value & 2:
                self.late_flag[0] = False
            if value & 4:
                self.late_flag[1] = False
        elif address == ADDR_RANGE:
            self.range_samples = clamp_range(value)
        elif address in GRID_ADDRESSES:
            if address == ADDR_AZ_CENTRE:
                self.centres[0] = value & 0xFFFF
            elif address == ADDR_EL_CENTRE:
                self.centres[1] = value & 0xFFFF
            elif address == ADDR_AZ_SCALE:
                self.scales[0] = value & 0xFFFF
            else:
                self.scales[1] = value & 0xFFFF
            self.armed = [False, False]
        else:
            for plane, base in enumerate(PLANE_BASE):
                offset = address - base
                if offset in GEOMETRY_MASK:
                    self.programmed[plane][offset] = value & GEOMETRY_MASK[offset]
                    self.armed[plane] = False
                elif offset == LATE_COUNT:
                    self.late_count[plane] = 0

    def read(self, address):
        """Frame-in-progress bits read 0: reads are placed between frames.

        LINES_OUT reads the pixels that have left so far (leave()) and the
        frames started since the last core reset.
        """
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CONTROL:
            return (int(self.enable[0]) | int(self.enable[1]) << 1 |
                    int(self.armed[0]) << 8 | int(self.armed[1]) << 9)
        if address == ADDR_STATUS:
            return (int(self.framing_error) | int(self.late_flag[0]) << 1 |
                    int(self.late_flag[1]) << 2)
        if address == ADDR_RANGE:
            return self.range_samples
        if address == ADDR_AZ_CENTRE:
            return self.centres[0]
        if address == ADDR_EL_CENTRE:
            return self.centres[1]
        if address == ADDR_AZ_SCALE:
            return self.scales[0]
        if address == ADDR_EL_SCALE:
            return self.scales[1]
        for plane, base in enumerate(PLANE_BASE):
            offset = address - base
            if offset in GEOMETRY_MASK:
                return self.programmed[plane][offset]
            if offset == LATE_COUNT:
                return self.late_count[plane]
            if offset == FRAME_COUNT:
                return self.frame_count[plane]
            if offset == LINES_OUT:
                waiting = LINES_WAITING if self.frames_waiting[plane] else 0
                return waiting | self.lines[plane]
        return 0

    # ------------------------------------------------------------------
    # Pixels leaving the streams
    # ------------------------------------------------------------------

    def leave(self, plane, count):
        """The first count pixels of the plane's stream have left.

        A pixel with tuser restarts the line count and takes one frame off the
        frames waiting, and every other pixel with tlast adds a line.
        """
        for data, last, user, frame_last in self.stream[plane][self.left[plane]:count]:
            if user:
                assert self.frames_waiting[plane] > 0, "first pixel of a frame never started"
                self.frames_waiting[plane] -= 1
                self.lines[plane] = int(last)
            elif last:
                self.lines[plane] += 1
        self.left[plane] = max(self.left[plane], count)

    def leave_all(self):
        for plane in range(2):
            self.leave(plane, len(self.stream[plane]))

    # ------------------------------------------------------------------
    # Beat stream
    # ------------------------------------------------------------------

    def beat(self, first, data):
        if self.in_volume and first:
            self.framing_error = True
            self._close_volume()
        if not self.in_volume:
            if not first:
                if self.volume_done:
                    self.framing_error = True
                self.volume_done = False
                return
            self._start_volume()
        self._store(data)
        self.beat_count += 1
        if self.beat_count == 128 * self.volume_range:
            self._close_volume()
            self.volume_done = True

    def _start_volume(self):
        self.in_volume = True
        self.volume_done = False
        self.beat_count = 0
        self.volume_range = self.range_samples
        self.samples = [[0] * self.volume_range for _ in range(256)]
        for plane in range(2):
            if self.armed[plane]:
                self.working[plane] = dict(self.programmed[plane])
                self.working_grid[plane] = (tuple(self.centres), tuple(self.scales))
                self.armed[plane] = False
        for plane in range(2):
            geometry = self.working[plane]
            if (self.enable[plane] and geometry[PIXELS_PER_LINE] != 0
                    and geometry[LINES_PER_FRAME] != 0):
                frame = Frame(geometry, self.working_grid[plane], self.volume_range)
                self.frames[plane] = frame
                self.frame_count[plane] = (self.frame_count[plane] + 1) & 0xFFFF
                self.frames_waiting[plane] += 1
                if frame.late:
                    self.late_flag[plane] = True
                self.late_count[plane] = min(self.late_count[plane] + frame.late, 0xFFFF)
            else:
                self.frames[plane] = None

    def _store(self, data):
        pair = self.beat_count >> 8
        beam = self.beat_count & 255
        self.samples[beam][2 * pair] = data & 0xFFFF
        self.samples[beam][2 * pair + 1] = (data >> 16) & 0xFFFF

    def _close_volume(self):
        for plane in range(2):
            frame = self.frames[plane]
            if frame is not None:
                self.stream[plane].extend(frame.entries(self.samples, self.beat_count))
                self.short_of_data[plane] += frame.short_of_data(self.beat_count)
            self.frames[plane] = None
        self.in_volume = False


# ----------------------------------------------------------------------------
# Self-check
# ----------------------------------------------------------------------------

def self_check():
    failures = 0

    def expect(name, seen, wanted):
        nonlocal failures
        status = "ok  " if seen == wanted else "FAIL"
        if seen != wanted:
            failures += 1
        print("%s %-52s %s (expected %s)" % (status, name, seen, wanted))

    centre = (1920, 1920)

    # Worked by hand: x = 3, y = 0, z = 4 samples, centres 7.5, scales 4.0
    m = map_pixel(coordinate(3), 0, coordinate(4), centre, (1024, 1024), 64)
    expect("tangent 3/4 gives A = 7.5 + 3.0", m.A, 1920 + 768)
    expect("beam a, wa", (m.a, m.wa), (10, 128))
    expect("beam e, we", (m.e, m.we), (7, 128))
    expect("range 5 samples gives r, wr", (m.r, m.wr), (5, 0))
    expect("pairs k0, k1", (m.k0, m.k1), (2, 3))
    expect("need = 256*3 + 16*8 + 11", m.need, 768 + 128 + 11)
    expect("inside", m.outside, False)

    # Negative tangent floors toward minus infinity
    m = map_pixel(coordinate(-1), 0, coordinate(3), centre, (256, 256), 64)
    expect("q = trunc(-4096/3) = -1365", ((-1365 * 256) >> 12), -86)
    expect("A = 1920 - 86", m.A, 1834)
    expect("a, wa", (m.a, m.wa), (7, 42))

    # Outside rules
    expect("z = 0 outside", map_pixel(0, 0, 0, centre, (256, 256), 64).outside, True)
    expect("z < 0 outside", map_pixel(0, 0, coordinate(-2), centre, (256, 256), 64).outside, True)
    expect("|x| = 8z outside",
           map_pixel(coordinate(8), 0, coordinate(1), centre, (16, 16), 64).outside, True)
    expect("|x| < 8z inside",
           map_pixel(coordinate(7.99), 0, coordinate(1), centre, (16, 16), 64).outside, False)
    expect("a = 15 outside",
           map_pixel(0, 0, coordinate(4), (15 * 256, 1920), (256, 256), 64).outside, True)
    expect("a = 14 inside",
           map_pixel(0, 0, coordinate(4), (14 * 256 + 255, 1920), (256, 256), 64).outside, False)
    expect("r = R - 2 inside", map_pixel(0, 0, coordinate(62.5), centre, (256, 256), 64).outside,
           False)
    expect("r = R - 1 outside", map_pixel(0, 0, coordinate(63), centre, (256, 256), 64).outside,
           True)

    # Deep pixels on the axis
    m = map_pixel(0, 0, coordinate(3000), centre, (256, 256), 4096)
    expect("depth 3000 samples, R 4096: r, wr", (m.r, m.wr, m.outside), (3000, 0, False))
    m = map_pixel(coordinate(1.5), 0, coordinate(4000), centre, (256, 256), 4096)
    expect("depth 4000 samples near the axis: r, inside", (m.r, m.outside), (4000, False))
    m = map_pixel(0, 0, (1 << 23) - 1, centre, (256, 256), 4096)
    expect("largest z: r = 4095 outside", (m.r, m.outside), (4095, True))
    m = map_pixel(coordinate(1000), coordinate(1000), coordinate(4000), centre, (16, 16), 4096)
    expect("T >= 2^40 saturates Rq", (m.Rq, m.outside), ((1 << 20) - 1, True))

    # Range clamp
    for value, wanted in ((0, 16), (17, 16), (33, 32), (4095, 4094), (5000, 4096),
                          (0xFFFFFFFF, 4096), (0x80000020, 4096)):
        expect("RANGE_SAMPLES write 0x%x" % value, clamp_range(value), wanted)

    # Lerp rounds half up
    expect("lerp(0, 1, 128)", lerp(0, 1, 128), 1)
    expect("lerp(0, 1, 127)", lerp(0, 1, 127), 0)
    expect("lerp(65535, 65535, 255)", lerp(65535, 65535, 255), 65535)
    expect("lerp(100, 0, 64)", lerp(100, 0, 64), 75)

    # Late rule: H = 10 after an edge pixel, centre k0 = 4 is late, k0 = 5 is not
    expect("k0 4 late below H 10", 4 + HISTORY_PAIRS < 10, True)
    expect("k0 5 not late below H 10", 5 + HISTORY_PAIRS < 10, False)

    import random
    generator = random.Random(7)

    # Straight walk when curvature and step delta are zero
    geometry = dict((k, 0) for k in GEOMETRY_MASK)
    for c in range(3):
        geometry[ORIGIN_X + c] = generator.getrandbits(24)
        geometry[PIXEL_STEP_X + c] = generator.getrandbits(24)
        geometry[LINE_STEP_X + c] = generator.getrandbits(24)
    geometry[PIXELS_PER_LINE] = 7
    geometry[LINES_PER_FRAME] = 5
    straight = [tuple((geometry[ORIGIN_X + c] + j * geometry[LINE_STEP_X + c] +
                       i * geometry[PIXEL_STEP_X + c]) & COORD_MASK for c in range(3))
                for j in range(5) for i in range(7)]
    expect("zero curvature walks straight lines",
           [point[:3] for point in walk(geometry)] == straight, True)

    # Worked arc: 33 pixels at 400 samples across tangents -0.5 to +0.5, then
    # a second line at 401 samples, in each kind of plane
    first = math.atan(-0.5)
    step = 2 * math.atan(0.5) / 32
    for plane in ("xz", "yz", 0.6):
        geometry = arc_geometry(400.0, 1.0, first, step, 33, 2, plane)
        worst = 0.0
        ends = []
        for index, (x, y, z, line_last, frame_first) in enumerate(walk(geometry)):
            m = map_pixel(x, y, z, centre, (256, 256), 512)
            worst = max(worst, abs(m.Rq / 256 - (400 if index < 33 else 401)))
            if line_last:
                lateral = math.hypot(to_signed(x), to_signed(y))
                ends.append(round(lateral / to_signed(z), 3))
        expect("arc in plane %s: r within 1 sample" % plane, worst <= 1.0, True)
        expect("arc in plane %s: last tangent of each line" % plane, ends, [0.5, 0.5])
    print("     arc in plane 0.6: worst range error %.3f samples" % worst)

    # LINES_OUT is read only and resets to 0
    block = Block()
    block.write(PLANE_BASE[1] + LINES_OUT, 0xFFF)
    expect("LINES_OUT resets to 0, writes ignored", block.read(PLANE_BASE[1] + LINES_OUT), 0)

    # Early close: the misplaced beam_first comes after 700 beats. Pixels at
    # 2 to 14 samples on the axis need beat 256*k1 + 136, so only r <= 4
    # (six pixels) have their data.
    block = Block()
    block.write(ADDR_AZ_CENTRE, 1920)
    block.write(ADDR_EL_CENTRE, 1920)
    block.write(ADDR_AZ_SCALE, 256 * 14)
    block.write(ADDR_EL_SCALE, 256 * 14)
    block.write(PLANE_BASE[0] + ORIGIN_Z, coordinate(2.0))
    block.write(PLANE_BASE[0] + PIXEL_STEP_Z, coordinate(0.5))
    block.write(PLANE_BASE[0] + PIXELS_PER_LINE, 25)
    block.write(PLANE_BASE[0] + LINES_PER_FRAME, 1)
    block.write(ADDR_CONTROL, 0x101)
    for index in range(700):
        block.beat(index == 0, generator.getrandbits(32))
    frame = block.frames[0]
    samples = block.samples
    block.beat(True, 5)
    stream = block.stream[0]
    short = [index for index, (m, _, _, _) in enumerate(frame.pixels) if m.need >= 700]
    expect("early close: pixels short of data", len(short), 19)
    expect("early close: those leave as 0", [stream[i][0] for i in short], [0] * len(short))
    expect("early close: the others interpolate",
           [stream[i][0] for i in range(25) if i not in short],
           [interpolate(samples, frame.pixels[i][0]) for i in range(25) if i not in short])
    expect("early close: none late, framing error", (block.late_count[0], block.framing_error),
           (0, True))
    expect("early close: the held beat starts a volume", (block.in_volume, block.beat_count),
           (True, 1))
    expect("early close: LINES_OUT before any pixel left, two frames waiting",
           block.read(PLANE_BASE[0] + LINES_OUT), LINES_WAITING)
    block.leave(0, len(stream))
    expect("early close: LINES_OUT 1 line, next frame waiting",
           block.read(PLANE_BASE[0] + LINES_OUT), LINES_WAITING | 1)

    # Bit 16 stays set while any started frame has not sent its first pixel,
    # also when the next volume starts before the pixel of the frame before
    # has left
    block = Block()
    block.write(PLANE_BASE[0] + ORIGIN_Z, coordinate(4.0))
    block.write(PLANE_BASE[0] + PIXELS_PER_LINE, 1)
    block.write(PLANE_BASE[0] + LINES_PER_FRAME, 1)
    block.write(ADDR_CONTROL, 0x101)
    lines_out = PLANE_BASE[0] + LINES_OUT
    for volume in range(2):
        for index in range(128 * 16):
            block.beat(index == 0, 0)
    expect("two frames started, no pixel out", block.read(lines_out), LINES_WAITING)
    block.leave(0, 1)
    expect("first frame's pixel out, second frame waiting", block.read(lines_out),
           LINES_WAITING | 1)
    block.leave(0, 2)
    expect("both pixels out", block.read(lines_out), 1)
    block.core_reset()
    expect("core reset clears LINES_OUT", block.read(lines_out), 0)

    # Commit: geometry and grid writes disarm, the grid is copied per plane
    block = Block()
    block.write(ADDR_CONTROL, 0x303)
    block.write(PLANE_BASE[1] + CURVATURE, 1)
    expect("geometry write disarms its own plane", block.read(ADDR_CONTROL), 0x103)
    block.write(ADDR_CONTROL, 0x303)
    block.write(ADDR_EL_SCALE, 512)
    expect("grid write disarms both planes", block.read(ADDR_CONTROL), 0x003)
    block.write(ADDR_CONTROL, 0x303)
    block.beat(True, 0)
    block.write(ADDR_AZ_SCALE, 1024)
    block.write(ADDR_CONTROL, 0x103)
    for index in range(1, 128 * 16):
        block.beat(False, 0)
    block.beat(True, 0)
    expect("plane 0 takes the new grid", block.working_grid[0], ((0, 0), (1024, 512)))
    expect("plane 1 keeps the old grid", block.working_grid[1], ((0, 0), (0, 512)))
    expect("reads return programmed values", block.read(ADDR_AZ_SCALE), 1024)

    # Float check of mapping and interpolation
    samples = [[generator.randrange(65536) for _ in range(64)] for _ in range(256)]
    worst_map = 0.0
    worst_pixel = 0.0
    checked = 0
    while checked < 400:
        x = generator.uniform(-10, 10)
        y = generator.uniform(-10, 10)
        z = generator.uniform(0.5, 20)
        centres = (generator.randrange(1280, 2560), generator.randrange(1280, 2560))
        scales = (generator.randrange(512, 4096), generator.randrange(512, 4096))
        fx, fy, fz = fixed(x), fixed(y), fixed(z)
        m = map_pixel(fx, fy, fz, centres, scales, 64)
        if m.outside:
            continue
        xs, ys, zs = to_signed(fx) / 4096, to_signed(fy) / 4096, to_signed(fz) / 4096
        a_float = centres[0] / 256 + xs / zs * scales[0] / 256
        e_float = centres[1] / 256 + ys / zs * scales[1] / 256
        r_float = SAMPLES_PER_UNIT * math.sqrt(xs * xs + ys * ys + zs * zs)
        worst_map = max(worst_map, abs(a_float - m.A / 256) * 256,
                        abs(e_float - m.E / 256) * 256, abs(r_float - m.Rq / 256) * 256)
        total = 0.0
        for de in (0, 1):
            for da in (0, 1):
                for dr in (0, 1):
                    weight = ((m.we if de else 256 - m.we) * (m.wa if da else 256 - m.wa) *
                              (m.wr if dr else 256 - m.wr)) / 2 ** 24
                    total += weight * samples[16 * (m.e + de) + m.a + da][m.r + dr]
        worst_pixel = max(worst_pixel, abs(total - interpolate(samples, m)))
        checked += 1
    print("float check over %d pixels: mapping within %.3f LSB of 1/256, pixel within %.3f LSB"
          % (checked, worst_map, worst_pixel))
    if worst_map > 2.0 or worst_pixel > 1.5:
        failures += 1
        print("FAIL float check")

    print("self-check %s" % ("passed" if failures == 0 else "FAILED (%d)" % failures))
    return failures


if __name__ == "__main__":
    sys.exit(1 if self_check() else 0)
