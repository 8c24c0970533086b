#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Writes the testbench cases into tests/cases
# ============================================================================

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mpr_model import (Block, Frame, HISTORY_PAIRS, PLANE_BASE, ADDR_ID, ADDR_CONTROL,
                       ADDR_STATUS, ADDR_RANGE, ADDR_AZ_CENTRE, ADDR_EL_CENTRE, ADDR_AZ_SCALE,
                       ADDR_EL_SCALE, ORIGIN_X, ORIGIN_Y, ORIGIN_Z, PIXEL_STEP_X, LINE_STEP_X,
                       STEP_DELTA_X, CURVATURE, PIXELS_PER_LINE, LINES_PER_FRAME, LATE_COUNT,
                       FRAME_COUNT, LINES_OUT, GEOMETRY_MASK, arc_geometry, coordinate)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")

# ----------------------------------------------------------------------------
# Command codes, as in tb/chaves_mpr_tb.sv
# ----------------------------------------------------------------------------

OP_END         = 0x00
OP_WRITE       = 0x01
OP_READ        = 0x02
OP_SEND        = 0x03
OP_SEND_ASYNC  = 0x04
OP_WAIT_PIXELS = 0x05
OP_WAIT        = 0x06
OP_TREADY      = 0x07
OP_PACE        = 0x08
OP_CORE_RESET  = 0x09
OP_PORT_RESET  = 0x0A
OP_RESET_READ  = 0x0B
OP_LONE_RATE   = 0x0C
OP_LATENCY     = 0x0D
OP_WORKLOAD    = 0x0E
OP_HEADER      = 0x0F
OP_WATCHDOG    = 0x10
OP_CHECK_COUNT = 0x11
OP_CHECK_VALID = 0x12
OP_PATTERN     = 0x13
OP_UNEQUAL     = 0x14
OP_CHECK_BEATS = 0x15
OP_TEST_MODE   = 0x16
OP_RESET_PULSE = 0x17
OP_CHECK_LINES = 0x18
OP_SCHEDULE    = 0x19
OP_PART        = 0x1A

READY_ALWAYS    = 0
READY_ALTERNATE = 1
READY_RANDOM    = 2
READY_HOLD      = 3
READY_UNTIL     = 4
READY_FROM      = 5

EVENT_START     = 0
EVENT_RELEASE   = 1

CENTRE = 1920           # 7.5 beams, u8.8
ALL = 0xFFFFFFFF


UNEQUAL_RATE_MIN = 995
INPUT_SLOTS      = 2


def u88(value):
    return int(round(value * 256))


def pattern_word(seed, index):
    """Beat data that the testbench makes itself, to keep large volumes out of the files."""
    word = (index * 0x9E3779B1 + seed * 0x85EBCA77) & ALL
    word ^= word >> 16
    word = (word * 0x7FEB352D) & ALL
    word ^= word >> 15
    return word


# ----------------------------------------------------------------------------
# Case writer
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.block = Block()
        self.random = random.Random(seed)
        self.commands = []
        self.beats = []
        self.notes = []
        self.patterns = []

    def command(self, op, a=0, b=0, c=0):
        self.commands.append((op, a & ALL, b & ALL, c & ALL))

    # Register port

    def write(self, address, value):
        self.block.write(address, value)
        self.command(OP_WRITE, address, value)

    def read(self, address, mask=ALL, expected=None):
        if expected is None:
            expected = self.block.read(address)
        self.command(OP_READ, address, expected & mask, mask)

    def grid(self, az_scale, el_scale, az_centre=CENTRE, el_centre=CENTRE):
        self.write(ADDR_AZ_CENTRE, az_centre)
        self.write(ADDR_EL_CENTRE, el_centre)
        self.write(ADDR_AZ_SCALE, az_scale)
        self.write(ADDR_EL_SCALE, el_scale)

    def geometry(self, plane, origin, pixel_step, line_step, pixels, lines):
        """Straight lines; distances in range samples."""
        registers = {PIXELS_PER_LINE: pixels, LINES_PER_FRAME: lines, CURVATURE: 0}
        for group, values in ((ORIGIN_X, origin), (PIXEL_STEP_X, pixel_step),
                              (LINE_STEP_X, line_step), (STEP_DELTA_X, (0, 0, 0))):
            for axis in range(3):
                registers[group + axis] = coordinate(values[axis])
        self.program(plane, registers)

    def arc(self, plane, range_start, range_step, first_angle, angle_step, pixels, lines,
            kind="xz"):
        """Lines of constant range; see arc_geometry in the model."""
        self.program(plane, arc_geometry(range_start, range_step, first_angle, angle_step,
                                         pixels, lines, kind))

    def sector(self, plane, range_start, range_step, half_tangent, pixels, lines, kind="xz"):
        """Arcs from tangent -half_tangent to +half_tangent."""
        first = -math.atan(half_tangent)
        self.arc(plane, range_start, range_step, first, -2 * first / (pixels - 1), pixels,
                 lines, kind)

    def program(self, plane, registers):
        base = PLANE_BASE[plane]
        for offset in sorted(registers):
            self.write(base + offset, registers[offset])

    # Beam input

    def volume_beats(self, count=None, first=True):
        """Random samples for one volume of the current R."""
        if count is None:
            count = 128 * self.block.range_samples
        beats = []
        for index in range(count):
            data = self.random.getrandbits(32)
            beats.append((1 if (first and index == 0) else 0, data))
        return beats

    def pattern_volume(self, seed):
        """One volume of the current R made by the testbench from a seed."""
        start = len(self.beats)
        count = 128 * self.block.range_samples
        self.patterns.append((start, count))
        self.command(OP_PATTERN, start, count, seed)
        return [(1 if index == 0 else 0, pattern_word(seed, index)) for index in range(count)]

    def append(self, beats):
        """Adds beats to the stream and to the model; returns the new total."""
        for first, data in beats:
            self.block.beat(first, data)
        self.beats.extend(beats)
        return len(self.beats)

    def send(self, beats, wait=True, taken_before_return=None, timeout=None):
        """Offers beats; without wait, returns once some of them were taken."""
        base = len(self.beats)
        self.append(beats)
        if timeout is None:
            timeout = 8 * len(beats) + 4 * self.pending_pixels() + 20000
        if wait:
            self.command(OP_SEND, len(self.beats), timeout)
        else:
            self.command(OP_SEND_ASYNC, len(self.beats), base + taken_before_return, timeout)

    def send_first(self, beats, timeout):
        """Adds a volume but offers only its first beat, which starts the volume."""
        base = len(self.beats)
        self.append(beats)
        self.command(OP_SEND_ASYNC, base + 1, base + 1, timeout)
        return base + 1

    def offer_all(self, taken):
        """Offers every beat so far and returns at once; taken of them are already in."""
        self.command(OP_SEND_ASYNC, len(self.beats), taken, 0)

    def wait_sent(self, timeout):
        self.command(OP_SEND, len(self.beats), timeout)

    def pending_pixels(self):
        return len(self.block.stream[0]) + len(self.block.stream[1])

    def sync(self, timeout=None):
        """Waits until every expected pixel so far has left."""
        if timeout is None:
            timeout = 8 * self.pending_pixels() + 20000
        self.command(OP_WAIT_PIXELS, len(self.block.stream[0]), len(self.block.stream[1]),
                     timeout)
        self.block.leave_all()

    def ready(self, plane, mode, percent=100):
        self.command(OP_TREADY, plane, mode, percent)

    def hold_at(self, plane, count):
        """tready high until count pixels of the plane have left, then low."""
        self.command(OP_TREADY, plane, READY_UNTIL, count)

    def pace(self, percent):
        self.command(OP_PACE, percent)

    def wait(self, cycles):
        self.command(OP_WAIT, cycles)

    def check_valid(self, plane):
        """The plane's stream is held off with pixels pending: tvalid must be high."""
        self.command(OP_CHECK_VALID, plane)

    def check_lines(self, plane, waiting=False):
        """LINES_OUT against the testbench's own count of the plane's transfers.

        Waiting is the flag as it stands when the read is raised: set from the
        start of a frame until its first pixel leaves.
        """
        self.command(OP_CHECK_LINES, plane, int(waiting))

    def read_lines(self):
        """LINES_OUT of both planes from the model, once every pixel has left."""
        for plane in range(2):
            self.read(PLANE_BASE[plane] + LINES_OUT)

    def wait_pixels(self, count0, count1, timeout):
        """Waits until count0 and count1 pixels have left."""
        self.command(OP_WAIT_PIXELS, count0, count1, timeout)
        self.block.leave(0, count0)
        self.block.leave(1, count1)

    def schedule_start(self, offset):
        """Beat 0 of the next volume is taken so that its frames start offset
        edges after the access edge of the next read."""
        self.command(OP_SCHEDULE, EVENT_START, offset)

    def schedule_release(self, plane, offset, count):
        """The plane's tready is held low and returns offset edges after the
        access edge of the next read, until count pixels have left."""
        self.command(OP_SCHEDULE, EVENT_RELEASE | plane << 8, offset, count)

    def part(self):
        """Start of a part that the testbench can run alone (+part_only)."""
        self.command(OP_PART, len(self.beats), len(self.block.stream[0]),
                     len(self.block.stream[1]))

    def check_beats(self, count):
        """The writer has taken count beats; the input register holds up to two more."""
        self.command(OP_CHECK_BEATS, count, count + INPUT_SLOTS)

    # Output

    def save(self, watchdog):
        header = "// generated by model/gen_cases.py, case %s\n" % self.name
        commands = [(OP_HEADER, len(self.beats), len(self.block.stream[0]),
                     len(self.block.stream[1])), (OP_WATCHDOG, watchdog, 0, 0)]
        commands += self.commands + [(OP_END, 0, 0, 0)]
        with open(os.path.join(CASE_DIR, self.name + ".cmd"), "w") as handle:
            handle.write(header)
            for command in commands:
                handle.write("%02x %08x %08x %08x\n" % command)
        made = set()
        for start, count in self.patterns:
            made.update(range(start, start + count))
        with open(os.path.join(CASE_DIR, self.name + ".beats"), "w") as handle:
            handle.write(header)
            jump = False
            for index, (first, data) in enumerate(self.beats):
                if index in made:
                    jump = True
                    continue
                if jump:
                    handle.write("@%x\n" % index)
                    jump = False
                handle.write("%d%08x\n" % (first, data))
        for plane in range(2):
            with open(os.path.join(CASE_DIR, "%s.pix%d" % (self.name, plane)), "w") as handle:
                handle.write(header)
                for data, last, user, frame_last in self.block.stream[plane]:
                    handle.write("%05x\n" % (data | last << 16 | user << 17 | frame_last << 18))
        late = [self.block.late_count[p] for p in range(2)]
        print("%-13s beats %6d  pixels %6d %6d  commands %4d  late %s  %s" % (
            self.name, len(self.beats), len(self.block.stream[0]), len(self.block.stream[1]),
            len(commands), late, "; ".join(self.notes)))


def start(case, range_samples, az_scale, el_scale):
    case.write(ADDR_RANGE, range_samples)
    case.grid(az_scale, el_scale)


def enable(case, planes, commit):
    case.write(ADDR_CONTROL, planes | commit << 8)


# ----------------------------------------------------------------------------
# Frames used by several cases
# ----------------------------------------------------------------------------

def raster_xz(case, plane, z_start, z_step, half_width, pixels, lines, y=0.0, direction=1):
    """Lines at constant depth across azimuth."""
    step = direction * 2.0 * half_width / max(pixels - 1, 1)
    case.geometry(plane, (-direction * half_width, y, z_start), (step, 0, 0), (0, 0, z_step),
                  pixels, lines)


def raster_yz(case, plane, z_start, z_step, half_width, pixels, lines, x=0.0, direction=1):
    """Lines at constant depth across elevation."""
    step = direction * 2.0 * half_width / max(pixels - 1, 1)
    case.geometry(plane, (x, -direction * half_width, z_start), (0, step, 0), (0, 0, z_step),
                  pixels, lines)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload():
    case = Case("workload", 101)
    # Both planes pixel-bound for three volumes: the throughput figure and power run
    start(case, 32, u88(14), u88(14))

    # Lines walk toward the lower beams, so a line's first pixel has its highest
    # beat. The first six lines share pair 5 and the input is well ahead after them.
    raster_xz(case, 0, 9.0, 0.34, 3.6, 64, 64, direction=-1)
    raster_yz(case, 1, 9.0, 0.34, 3.6, 64, 64, direction=-1)
    enable(case, 3, 3)
    case.command(OP_WORKLOAD, 1)
    for _ in range(3):
        case.send(case.volume_beats())
    case.sync()
    case.read(ADDR_STATUS)
    case.save(watchdog=60000)


def case_idle():
    case = Case("idle", 102)
    # No beats: the block stays idle and answers the register port
    case.read(ADDR_ID)
    case.wait(20000)
    case.read(ADDR_CONTROL)
    case.read_lines()
    case.save(watchdog=30000)


def case_one_plane():
    case = Case("one_plane", 103)
    # Plane 1 disabled, plane 0 ready every other cycle
    start(case, 32, u88(14), u88(14))
    raster_xz(case, 0, 8.0, 0.34, 3.6, 64, 64)
    raster_yz(case, 1, 8.0, 0.34, 3.6, 64, 64)
    enable(case, 1, 3)
    case.ready(0, READY_ALTERNATE)
    for _ in range(2):
        case.send(case.volume_beats())
    case.sync()
    case.read(PLANE_BASE[0] + FRAME_COUNT)
    case.read(PLANE_BASE[1] + FRAME_COUNT)
    case.read_lines()
    case.save(watchdog=45000)


def case_backpressure():
    case = Case("backpressure", 104)
    # Oblique geometries under random stream ready and paced beats
    start(case, 48, u88(10), u88(9))
    case.geometry(0, (-3.0, -2.5, 5.0), (0.15, 0.02, 0.03), (0.01, 0.11, 0.55), 40, 40)
    case.geometry(1, (2.5, 3.0, 6.0), (-0.02, -0.14, 0.04), (-0.09, 0.02, 0.6), 36, 44)
    enable(case, 3, 3)
    case.ready(0, READY_RANDOM, 55)
    case.ready(1, READY_RANDOM, 35)
    case.pace(60)

    # LINES_OUT read while both streams move, halfway through the frames
    beats = case.volume_beats()
    case.send(beats, wait=False, taken_before_return=1)
    timeout = 8 * len(beats) + 4 * case.pending_pixels() + 20000
    case.command(OP_WAIT_PIXELS, len(case.block.stream[0]) // 2, len(case.block.stream[1]) // 2,
                 timeout)
    for plane in range(2):
        case.check_lines(plane)
    case.wait_sent(timeout)

    # Second frame from a rotated geometry with negative steps
    case.geometry(0, (3.2, 1.0, 4.0), (-0.16, 0.03, 0.05), (0.02, -0.08, 0.6), 44, 36)
    enable(case, 3, 1)
    case.send(case.volume_beats())
    case.sync()
    case.read(PLANE_BASE[0] + FRAME_COUNT)
    case.read(PLANE_BASE[1] + FRAME_COUNT)
    case.read_lines()
    case.read(PLANE_BASE[0] + LATE_COUNT)
    case.read(PLANE_BASE[1] + LATE_COUNT)
    case.save(watchdog=120000)


def case_window():
    case = Case("window", 105)
    start(case, 64, u88(7), u88(3))

    # Plane 0: a dip of up to 9.5 samples, within the history; first lines at
    # z <= 0, edges beyond the grid and last lines beyond R - 2
    raster_xz(case, 0, -2.0, 1.0, 22.0, 64, 67)

    # Plane 1: a dip of up to 20 samples, beyond the history
    raster_yz(case, 1, 4.0, 1.5, 30.0, 48, 25)
    enable(case, 3, 3)
    case.ready(0, READY_RANDOM, 60)
    case.ready(1, READY_RANDOM, 45)
    case.pace(80)
    case.send(case.volume_beats())
    case.sync()
    late = list(case.block.late_count)
    case.notes.append("late %d and %d" % tuple(late))
    assert late[0] == 0 and late[1] > 0
    case.read(PLANE_BASE[0] + LATE_COUNT)
    case.read(PLANE_BASE[1] + LATE_COUNT)
    case.read(ADDR_STATUS)

    # Write 1 clears the late flags, any write clears a counter
    case.write(ADDR_STATUS, 0x6)
    case.read(ADDR_STATUS)
    case.write(PLANE_BASE[1] + LATE_COUNT, 0)
    case.read(PLANE_BASE[1] + LATE_COUNT)

    # The two geometries swapped between the planes
    raster_yz(case, 0, 4.0, 1.5, 30.0, 48, 25)
    raster_xz(case, 1, -2.0, 1.0, 22.0, 64, 67)
    enable(case, 3, 3)
    case.send(case.volume_beats())
    case.sync()
    case.notes.append("then %d and %d" % tuple(case.block.late_count))
    case.read(PLANE_BASE[0] + LATE_COUNT)
    case.read(PLANE_BASE[1] + LATE_COUNT)
    case.read(ADDR_STATUS)

    # Pixels past 4096 samples, where the range root saturates: plane 0 walks
    # from (3500, 3500, 3500) samples, beside a normal plane 1
    case.geometry(0, (3500.0, 3500.0, 3500.0), (-40.0, -40.0, 10.0), (0, 0, 0), 8, 2)
    enable(case, 3, 3)
    frame = frame_of(case, 0)
    assert all(m.outside and m.Rq == (1 << 20) - 1 for m, no_read, line_last, first in frame.pixels)
    case.send(case.volume_beats())
    case.sync()
    case.save(watchdog=120000)


def frame_of(case, plane):
    """The frame that the plane would start from its programmed registers."""
    block = case.block
    return Frame(block.programmed[plane], (tuple(block.centres), tuple(block.scales)),
                 block.range_samples)


def frame_pairs(case, plane):
    """High-water pair, lowest k0 and late count of the frame the plane would start."""
    frame = frame_of(case, plane)
    inside = [m for m, no_read, line_last, frame_first in frame.pixels if not m.outside]
    return max(m.k1 for m in inside), min(m.k0 for m in inside), frame.late


def starved(case, held, plane, held_pixels):
    """True when the plane's first pixel reads a pair beyond the window that the
    held plane's first pixels open, so that nothing of its frame can leave."""
    pixels = frame_of(case, held).pixels[:held_pixels]
    high = max([m.k1 for m, no_read, line_last, first in pixels if not m.outside] + [0])
    m, no_read, line_last, first = frame_of(case, plane).pixels[0]
    return not no_read and m.k1 > high + 2


def case_planes():
    case = Case("planes", 106)
    start(case, 64, u88(14), u88(7))
    hold = 5000

    # Plane 0 starts at depth 4 with 128 pixels, plane 1 at depth 40 with 256.
    # Plane 0 is held at about pair 7, over eight pairs below plane 1's first
    # pixels, so a window that followed plane 1 would overwrite plane 0's data.
    raster_xz(case, 0, 4.0, 1.9, 1.8, 128, 16)
    raster_yz(case, 1, 40.0, 2.5, 9.0, 256, 8)
    assert starved(case, 0, 1, 1000)
    enable(case, 3, 3)
    case.send(case.volume_beats(), wait=False, taken_before_return=1)
    case.command(OP_WAIT_PIXELS, 600, 0, 40000)
    case.ready(0, READY_HOLD)
    case.wait(hold)
    case.check_valid(0)
    case.read(ADDR_STATUS, mask=0x300, expected=0x300)

    # LINES_OUT of the held plane within its frame, and of the deep plane,
    # whose frame has started with no pixel out
    case.check_lines(0)
    case.check_lines(1, waiting=True)
    case.check_valid(0)

    # Plane 0 runs on to the last pixel of its frame, which is held
    start_pixels = [len(stream) for stream in case.block.stream]
    bound = hold + 2 * (128 * 64 + case.pending_pixels())
    case.notes.append("completion bound %d cycles" % bound)
    data, line_last, frame_first, frame_last = case.block.stream[0][-1]
    assert line_last and frame_last
    case.hold_at(0, start_pixels[0] - 1)
    case.wait_sent(bound)
    case.command(OP_WAIT_PIXELS, start_pixels[0] - 1, start_pixels[1], bound)
    case.wait(40)
    case.command(OP_CHECK_COUNT, start_pixels[0] - 1, start_pixels[1])
    case.check_valid(0)

    # Roles swapped: plane 1 shallow and held, plane 0 deep
    raster_xz(case, 0, 30.0, 2.0, 1.8, 128, 16)
    raster_yz(case, 1, 4.0, 4.0, 9.0, 256, 8)
    assert starved(case, 1, 0, 1000)
    enable(case, 3, 3)

    # The next volume starts under the held pixel, whose frame has one line
    # still to count. Its beam_first alone is offered, so plane 0's new frame
    # waits for residency. Plane 1 is held at its first pixel, because its
    # new frame begins with pixels outside the grid, which need no data.
    case.hold_at(1, start_pixels[1])
    taken = case.send_first(case.volume_beats(), bound)
    case.wait(40)
    case.read(PLANE_BASE[0] + FRAME_COUNT)
    case.check_valid(0)
    case.check_lines(0, waiting=True)
    case.check_lines(1, waiting=True)

    # Released, the old frame's full count stays flagged waiting
    case.hold_at(0, start_pixels[0])
    case.command(OP_WAIT_PIXELS, start_pixels[0], start_pixels[1], 200)
    case.check_lines(0, waiting=True)

    # A long wait for residency with nothing on either stream
    case.wait(hold)
    case.command(OP_CHECK_COUNT, start_pixels[0], start_pixels[1])
    case.check_lines(0, waiting=True)

    # Plane 0 is held again after the new frame's first pixel
    case.hold_at(0, start_pixels[0] + 1)
    case.ready(1, READY_ALWAYS)
    case.offer_all(taken)
    case.command(OP_WAIT_PIXELS, start_pixels[0], start_pixels[1] + 600, 40000)
    case.ready(1, READY_HOLD)
    case.wait(hold)
    case.check_valid(1)
    case.read(ADDR_STATUS, mask=0x300, expected=0x300)

    # The deep plane still shows its last frame's 16 lines, flagged waiting
    case.check_lines(1)
    case.check_lines(0, waiting=True)
    case.check_valid(1)
    case.ready(1, READY_ALWAYS)
    case.command(OP_WAIT_PIXELS, start_pixels[0] + 1, 0, bound)
    case.check_lines(0)
    case.ready(0, READY_ALWAYS)
    case.wait_sent(bound)
    case.sync(bound)
    case.read(ADDR_STATUS)

    # Planes two pairs apart, with the grid centre on beam (0, 0) so that a
    # line ending on the axis reads the first beams of each pair. The near
    # plane's lines run from the edge to the axis and dip from pair 13 back to
    # pair 8, the oldest of the six it may use. The far plane stays at pair 15
    # behind a slow stream, so the near plane's queue drains while the far
    # plane still maps. A writer that followed the far plane would overwrite
    # pair 8 with pair 16 before the near plane reads it.
    case.write(ADDR_RANGE, 48)
    case.grid(u88(8), u88(8), az_centre=128, el_centre=128)
    for near, far in ((0, 1), (1, 0)):
        case.geometry(near, (19.5, 0, 16.5), (-19.5 / 63, 0, 0), (0, 0.03, 0), 64, 32)
        case.geometry(far, (0, 0, 29.5), (0, 3.0 / 63, 0), (0, 0, 0), 64, 32)
        enable(case, 3, 3)
        high, low, late = frame_pairs(case, near)
        assert late == 0 and high - low == HISTORY_PAIRS
        assert frame_pairs(case, far)[0] == high + 2
        case.ready(near, READY_ALWAYS)
        case.ready(far, READY_RANDOM, 40)
        case.send(case.volume_beats())
        case.sync()
    case.read(PLANE_BASE[0] + LATE_COUNT)
    case.read(PLANE_BASE[1] + LATE_COUNT)
    case.read(ADDR_STATUS)
    case.save(watchdog=160000)


def case_core_reset():
    case = Case("core_reset", 107)
    # Core reset mid-frame, realignment, early close and a missing beam_first
    start(case, 32, u88(14), u88(14))
    raster_xz(case, 0, 6.0, 1.0, 2.4, 32, 20)
    raster_yz(case, 1, 7.0, 1.0, 2.8, 24, 20)
    enable(case, 3, 3)
    case.send(case.volume_beats())
    case.sync()

    # Core reset in a pixel-bound frame, with the pipeline busy and plane 1's
    # output queue full, while beats keep coming
    raster_xz(case, 0, 9.0, 0.34, 3.6, 64, 64, direction=-1)
    raster_yz(case, 1, 9.0, 0.34, 3.6, 64, 64, direction=-1)
    enable(case, 3, 3)
    start_pixels = [len(stream) for stream in case.block.stream]
    case.send(case.volume_beats(), wait=False, taken_before_return=1)
    case.command(OP_WAIT_PIXELS, start_pixels[0] + 1500, start_pixels[1] + 1500, 20000)
    case.ready(1, READY_HOLD)
    case.wait(40)
    case.check_valid(1)
    case.block.core_reset()
    case.command(OP_CORE_RESET, 6, len(case.block.stream[0]), len(case.block.stream[1]))
    case.read(ADDR_RANGE)
    case.ready(1, READY_ALWAYS)
    for plane in range(2):
        case.check_lines(plane)
    case.read(ADDR_CONTROL)
    case.read(ADDR_STATUS)
    case.read(PLANE_BASE[0] + FRAME_COUNT)
    for plane in range(2):
        for offset in GEOMETRY_MASK:
            case.read(PLANE_BASE[plane] + offset)
    case.wait_sent(20000)

    # Realignment on beam_first with R back at its reset value of 16
    case.grid(u88(14), u88(14))
    raster_xz(case, 0, 3.0, 0.5, 1.2, 20, 20)
    raster_yz(case, 1, 3.0, 0.5, 1.2, 16, 20)
    enable(case, 3, 3)
    case.send(case.volume_beats())
    case.sync()
    case.read(ADDR_STATUS)
    case.read(PLANE_BASE[0] + FRAME_COUNT)
    case.read_lines()

    # Early close: a misplaced beam_first right after the beat that the last
    # pixel below beat 700 needs, while both planes wait for pair 3. That
    # beat is still on its way to the SRAMs when the misplaced one arrives,
    # and its pixel must interpolate. Plane 1 is held, so pixels that were
    # resident at the close are granted after it and still interpolate.
    # Pixels short of data leave as 0, and the held beat starts the next
    # volume, compared in full.
    needs = [m.need for plane in range(2)
             for m, no_read, line_last, frame_first in frame_of(case, plane).pixels
             if not no_read and m.need < 700]
    taken = max(needs) + 1
    case.notes.append("close after beat %d, which a pixel needs" % (taken - 1))
    case.ready(1, READY_HOLD)
    partial = case.volume_beats()[:taken]
    close = len(case.beats) + taken
    case.send(partial + case.volume_beats(), wait=False, taken_before_return=taken)
    short = list(case.block.short_of_data)
    assert short[0] > 0 and short[1] > 0
    case.notes.append("early close leaves %d and %d pixels at 0" % tuple(short))
    case.wait(200)
    case.check_beats(close)
    case.check_valid(1)
    case.read(ADDR_STATUS, mask=0x1, expected=0x1)
    case.ready(1, READY_ALWAYS)
    case.wait_sent(20000)
    case.sync()
    case.read(ADDR_STATUS, mask=0x7)
    case.write(ADDR_STATUS, 1)
    case.read(ADDR_STATUS, mask=0x7)
    case.read(PLANE_BASE[0] + LATE_COUNT)
    case.read(PLANE_BASE[1] + LATE_COUNT)

    # Missing beam_first after a completed volume
    case.send(case.volume_beats(count=40, first=False) + case.volume_beats())
    case.sync()
    case.read(ADDR_STATUS, mask=0x7)
    case.write(ADDR_STATUS, 1)
    case.read(PLANE_BASE[0] + FRAME_COUNT)

    # Request raised during an idle core reset, answered after it
    case.block.core_reset()
    case.command(OP_RESET_READ, 40, ADDR_RANGE, case.block.read(ADDR_RANGE))
    case.read(ADDR_STATUS)

    # rst_n low for 1 ns inside a clk high phase, with no edge, while both
    # planes stream at one pixel per cycle and the read pipeline is full.
    # In func mode the synchronizer still holds the core for two edges. In
    # test mode the core leaves reset at once, so only the pulse itself can
    # clear the pipeline's valid flops. Each pulse is followed by a volume
    # that is compared in full.
    case.ready(0, READY_ALWAYS)
    case.ready(1, READY_ALWAYS)
    for mode in (0, 1):
        case.command(OP_TEST_MODE, mode)
        start(case, 32, u88(14), u88(14))
        raster_xz(case, 0, 9.0, 0.34, 3.6, 64, 64, direction=-1)
        raster_yz(case, 1, 9.0, 0.34, 3.6, 64, 64, direction=-1)
        enable(case, 3, 3)
        start_pixels = [len(stream) for stream in case.block.stream]
        case.send(case.volume_beats(), wait=False, taken_before_return=1)
        case.command(OP_WAIT_PIXELS, start_pixels[0] + 700, start_pixels[1] + 700, 20000)
        case.block.core_reset()
        case.command(OP_RESET_PULSE, len(case.block.stream[0]), len(case.block.stream[1]))
        case.wait_sent(20000)
        start(case, 32, u88(14), u88(14))
        raster_xz(case, 0, 6.0, 1.0, 2.4, 32, 20)
        raster_yz(case, 1, 7.0, 1.0, 2.8, 24, 20)
        enable(case, 3, 3)
        case.send(case.volume_beats())
        case.sync()
        case.read(ADDR_STATUS)
    case.command(OP_TEST_MODE, 0)
    case.save(watchdog=80000)


def case_deep():
    case = Case("deep", 111)
    start(case, 1024, u88(8), u88(8))

    # Wide lines deep into a 1024-sample volume. Line edges set H and are
    # interpolated; most of each line is late.
    raster_xz(case, 0, 100.0, 25.0, 600.0, 49, 29)
    raster_yz(case, 1, 150.0, 30.0, 500.0, 41, 26, x=50.0, direction=-1)
    enable(case, 3, 3)
    case.send(case.pattern_volume(1))
    case.sync()
    case.read(PLANE_BASE[0] + LATE_COUNT)
    case.read(PLANE_BASE[1] + LATE_COUNT)

    # Pixels from 2100 to 4000 samples in a 4096-sample volume, where z takes
    # its top coordinate bit: plane 0 on arcs near the axis, plane 1 on it.
    # Every pixel is inside and none is late.
    case.write(PLANE_BASE[0] + LATE_COUNT, 0)
    case.write(PLANE_BASE[1] + LATE_COUNT, 0)
    start(case, 4096, u88(14), u88(14))
    case.sector(0, 2100.0, 20.0, 0.3, 16, 96)
    case.geometry(1, (0, 0, 2050.375), (0, 0, 50.0), (0, 0, 0), 40, 1)
    for plane in range(2):
        frame = frame_of(case, plane)
        assert not any(no_read for _, no_read, _, _ in frame.pixels)
        assert min(m.r for m, _, _, _ in frame.pixels) > 2048
    enable(case, 3, 3)
    case.send(case.pattern_volume(2))
    case.sync()
    case.read(PLANE_BASE[0] + LATE_COUNT, expected=0)
    case.read(PLANE_BASE[1] + LATE_COUNT, expected=0)
    case.read(ADDR_STATUS)
    case.save(watchdog=800000)


def case_port_reset():
    case = Case("port_reset", 108)
    start(case, 32, u88(14), u88(14))
    raster_xz(case, 0, 6.0, 0.6, 2.4, 40, 36)
    raster_yz(case, 1, 6.0, 0.6, 2.4, 40, 36)
    enable(case, 3, 3)
    case.ready(0, READY_RANDOM, 70)
    case.ready(1, READY_RANDOM, 70)
    case.send(case.volume_beats(), wait=False, taken_before_return=600)

    # Register-port reset during a read, then an access in the next cycle
    case.command(OP_PORT_RESET, ADDR_ID, 3, 4)
    case.read(PLANE_BASE[0] + PIXELS_PER_LINE)
    case.write(PLANE_BASE[1] + ORIGIN_Y, 0x123456)
    case.read(PLANE_BASE[1] + ORIGIN_Y)

    # A second one mid-frame, between requests
    case.command(OP_PORT_RESET, ADDR_RANGE, 1, 3)
    case.read(ADDR_RANGE)

    # More releases with a read raised at once, each at another phase of clk
    for length in (2, 5, 7, 4):
        case.command(OP_PORT_RESET, ADDR_ID, 2, length)
        case.read(ADDR_ID)
    case.wait_sent(40000)
    case.sync()
    case.read(PLANE_BASE[0] + FRAME_COUNT)
    case.read(PLANE_BASE[1] + FRAME_COUNT)
    case.read_lines()
    case.save(watchdog=60000)


def case_commit():
    case = Case("commit", 109)

    # Read-back of every register
    case.read(ADDR_ID)
    case.write(ADDR_ID, 0)
    case.read(ADDR_ID)
    for address in (ADDR_AZ_CENTRE, ADDR_EL_CENTRE, ADDR_AZ_SCALE, ADDR_EL_SCALE):
        case.write(address, 0xFFFFFFFF)
        case.read(address)
        case.write(address, 0x5A5AA5A5)
        case.read(address)
    for value in (0, 17, 33, 4095, 5000, 0xFFFFFFFF, 0x80000020, 64):
        case.write(ADDR_RANGE, value)
        case.read(ADDR_RANGE)
    for plane in range(2):
        base = PLANE_BASE[plane]
        for offset in GEOMETRY_MASK:
            case.write(base + offset, 0xFFFFFFFF)
            case.read(base + offset)
        for offset in GEOMETRY_MASK:
            case.write(base + offset, 0)
        case.write(base + LATE_COUNT, 0xFFFF)
        case.read(base + LATE_COUNT)
        case.write(base + FRAME_COUNT, 0xFFFF)
        case.read(base + FRAME_COUNT)
    for address in (0x008, 0x0FF, 0x112, 0x11F, 0x1FF, 0x212, 0x21F, 0x300, 0x801, 0xFFF):
        case.write(address, 0xFFFFFFFF)
        case.read(address)
    for plane in range(2):
        case.write(PLANE_BASE[plane] + LINES_OUT, 0xFFFFFFFF)
        case.read(PLANE_BASE[plane] + LINES_OUT)
    case.write(ADDR_STATUS, 0xFFFFFFFF)
    case.read(ADDR_STATUS)
    case.write(ADDR_CONTROL, 0x3)
    case.read(ADDR_CONTROL)
    case.write(ADDR_CONTROL, 0)
    case.read(ADDR_CONTROL)

    # Plane 0 normal, plane 1 enabled with zero lines
    start(case, 16, u88(14), u88(14))
    raster_xz(case, 0, 3.0, 0.5, 1.3, 24, 20)
    raster_yz(case, 1, 3.0, 0.5, 1.3, 30, 0)
    enable(case, 3, 3)
    case.read(ADDR_CONTROL)
    case.send(case.volume_beats())
    case.sync()
    case.read(ADDR_CONTROL)
    case.read(PLANE_BASE[1] + FRAME_COUNT)

    # LINES_OUT is read only, and a plane with zero lines starts no frame
    case.read_lines()
    case.write(PLANE_BASE[0] + LINES_OUT, 0)
    case.read(PLANE_BASE[0] + LINES_OUT)

    # Geometry rewritten and committed while a frame runs
    case.send(case.volume_beats(), wait=False, taken_before_return=64)
    raster_xz(case, 0, 2.5, 0.4, 1.0, 18, 24, y=0.3)
    raster_yz(case, 1, 2.5, 0.4, 1.0, 0, 12)
    case.read(PLANE_BASE[0] + ORIGIN_Z)
    enable(case, 3, 3)
    case.read(ADDR_CONTROL)
    case.wait_sent(40000)
    case.sync()
    case.send(case.volume_beats())
    case.sync()
    case.read(ADDR_CONTROL)

    # Enables are taken at the volume start: plane 0 off for one volume
    case.send(case.volume_beats(), wait=False, taken_before_return=64)
    enable(case, 2, 0)
    case.wait_sent(40000)
    case.sync()
    case.send(case.volume_beats())
    case.sync()
    enable(case, 1, 0)
    case.send(case.volume_beats())
    case.sync()
    case.read(PLANE_BASE[0] + FRAME_COUNT)
    case.read(PLANE_BASE[1] + FRAME_COUNT)
    case.read(ADDR_STATUS)

    # A write after the arm disarms: plane 0 is armed after a full arc
    # geometry, then the first register of the next one is written. The
    # frame keeps the old working geometry, the next one takes the arcs.
    case.sector(0, 6.0, 0.5, 0.5, 20, 16)
    enable(case, 3, 1)
    case.read(ADDR_CONTROL)
    case.write(PLANE_BASE[0] + ORIGIN_X, coordinate(-1.0))
    case.read(ADDR_CONTROL, mask=0x300, expected=0)
    case.send(case.volume_beats())
    case.sync()
    case.sector(0, 6.0, 0.5, 0.5, 20, 16)
    enable(case, 3, 1)
    case.send(case.volume_beats())
    case.sync()
    case.read(ADDR_CONTROL)

    # A grid write during a frame leaves that frame alone
    case.sector(1, 5.0, 0.5, 0.5, 24, 16, kind="yz")
    enable(case, 3, 3)
    case.send(case.volume_beats(), wait=False, taken_before_return=64)
    case.grid(u88(10), u88(10), az_centre=1800, el_centre=2000)
    case.read(ADDR_STATUS, mask=0x300, expected=0x300)
    case.wait_sent(40000)
    case.sync()

    # Every geometry register disarms its own plane only, and every grid
    # register disarms both. Rewriting the same value keeps the geometry.
    for plane in range(2):
        for offset in GEOMETRY_MASK:
            enable(case, 3, 3)
            address = PLANE_BASE[plane] + offset
            case.write(address, case.block.read(address))
            case.read(ADDR_CONTROL)
            assert case.block.read(ADDR_CONTROL) & 0x300 == 0x200 >> plane
    for address in (ADDR_AZ_CENTRE, ADDR_EL_CENTRE, ADDR_AZ_SCALE):
        enable(case, 3, 3)
        case.write(address, case.block.read(address))
        case.read(ADDR_CONTROL)
        assert case.block.read(ADDR_CONTROL) & 0x300 == 0
    enable(case, 3, 3)
    case.write(ADDR_EL_SCALE, u88(12))
    case.read(ADDR_CONTROL)
    assert case.block.read(ADDR_CONTROL) & 0x300 == 0

    # Only plane 0 re-armed: plane 0 maps with the new grid, plane 1 with the old
    enable(case, 3, 1)
    new_grid = (tuple(case.block.centres), tuple(case.block.scales))
    case.send(case.volume_beats())
    assert case.block.working_grid[0] == new_grid
    assert case.block.working_grid[1] != new_grid
    case.sync()
    case.read(ADDR_CONTROL)
    case.read(PLANE_BASE[0] + FRAME_COUNT)
    case.read(PLANE_BASE[1] + FRAME_COUNT)
    case.save(watchdog=120000)


def case_lone_rate():
    case = Case("lone_rate", 110)
    # Residency latency, lone-plane rate, unequal planes and the last read of a volume
    start(case, 16, u88(14), u88(14))

    # One pixel at r = 6, a = e = 7: its last beat is 256*3 + 16*8 + 8 = 904
    case.geometry(0, (0, 0, 6.0), (0, 0, 0), (0, 0, 0), 1, 1)
    enable(case, 1, 1)
    beats = case.volume_beats()
    case.send(beats[:904])
    case.wait(300)
    case.command(OP_CHECK_COUNT, 0, 0)
    case.command(OP_LATENCY, case.append(beats[904:905]), 2000)
    case.send(beats[905:])
    case.sync()

    # A frame of one pixel, with tuser and tlast together, is one line
    case.read_lines()
    case.check_lines(0)

    # 4096 pixels at r = 3, all resident once the writer reaches pair 2
    case.geometry(0, (-1.2, 0, 3.0), (2.4 / 255, 0, 0), (0, 0, 0), 256, 16)
    enable(case, 1, 1)
    case.ready(0, READY_HOLD)
    case.send(case.volume_beats(), wait=False, taken_before_return=1100)
    case.wait(200)
    case.check_valid(0)
    case.ready(0, READY_ALWAYS)
    case.command(OP_LONE_RATE, 64, len(case.block.stream[0]), 20000)
    case.wait_sent(20000)
    case.sync()

    # Unequal planes: arcs from 8 to 40 samples, 16 lines a pair, plane 0
    # with 64 pixels a line and plane 1 with 32. Beats come every cycle and
    # both streams are ready, so the grants alone limit the rate.
    start(case, 48, u88(14), u88(14))
    case.sector(0, 8.0, 0.125, 0.5, 64, 256)
    case.sector(1, 8.0, 0.125, 0.5, 32, 256, kind="yz")
    enable(case, 3, 3)
    case.command(OP_UNEQUAL, 1)
    case.send(case.volume_beats())
    case.sync()
    case.command(OP_UNEQUAL, 0, UNEQUAL_RATE_MIN)
    case.read(PLANE_BASE[0] + LATE_COUNT)
    case.read(PLANE_BASE[1] + LATE_COUNT)
    assert case.block.late_count == [0, 0]

    # Last read at the volume end: R = 18 and 40 pixels on the axis at grid
    # position (0, 0), the last at r = 16.5 samples, which reads slot 0 of
    # every bank. The stream is held until the volume's last beat is in and
    # beat 0 of the next volume, which rewrites that word of banks 0 and 1,
    # waits at the input. The next volume repeats the frame.
    start(case, 18, u88(14), u88(14))
    case.grid(u88(14), u88(14), az_centre=128, el_centre=128)
    case.geometry(0, (0, 0, 6.75), (0, 0, 0.25), (0, 0, 0), 40, 1)
    last = frame_of(case, 0).pixels[-1][0]
    assert (last.a, last.e, last.r, last.outside) == (0, 0, 16, False)
    enable(case, 1, 1)
    case.ready(0, READY_HOLD)
    volume = 128 * 18
    case.send(case.volume_beats() + case.volume_beats(), wait=False,
              taken_before_return=volume)
    case.wait(100)
    case.check_beats(len(case.beats) - volume)
    case.check_valid(0)
    case.ready(0, READY_ALWAYS)
    case.wait_sent(20000)
    case.sync()
    frame_count_part(case)
    case.save(watchdog=220000)


def placed_read(case, seed, start_offset, release_offset):
    """A read of plane 0's LINES_OUT at access edge A, with the next volume's
    frame start at A + start_offset and the held frame of plane 0 leaving
    from A + release_offset, one pixel an edge. An event counts for the read
    when it comes before A. The rest of the volume follows, and the new frame
    is held."""
    stream = case.block.stream[0]
    first = case.block.left[0]
    count = len(stream) - first
    assert count == case.block.working[0][LINES_PER_FRAME] and stream[first][2]
    beats = case.pattern_volume(seed)
    case.schedule_start(start_offset)
    case.schedule_release(0, release_offset, first + count)
    if start_offset < 0:
        case.append(beats)
    case.block.leave(0, first + min(max(-release_offset, 0), count))
    case.read(PLANE_BASE[0] + LINES_OUT)
    if start_offset >= 0:
        case.append(beats)
    case.block.leave(0, first + count)


def frame_count_part(case):
    """Bit 16 of LINES_OUT counts the frames whose first pixel has not left.

    Plane 0 alone at R = 16 with frames of one pixel that needs the volume's
    last beat. Without back-pressure the next volume starts before the old
    pixel has left (Chaves-MPR Design Review, finding V7). Then frames of two
    pixels are held by back-pressure, and reads are placed at edges against
    the frame start and the return of tready.
    """
    case.part()
    case.block.core_reset()
    case.command(OP_CORE_RESET, 6, len(case.block.stream[0]), len(case.block.stream[1]))
    start(case, 16, u88(14), u88(14))
    case.geometry(0, (5.5, 5.5, 11.0), (0, 0, 0), (0, 0, 0), 1, 1)
    assert [m.need for m, no_read, line_last, first in frame_of(case, 0).pixels] == [2047]
    enable(case, 1, 1)
    case.ready(0, READY_ALWAYS)
    case.ready(1, READY_ALWAYS)
    frame_count = PLANE_BASE[0] + FRAME_COUNT
    lines_out = PLANE_BASE[0] + LINES_OUT

    # Three volumes back to back. Each old pixel leaves after the next volume
    # has started, and bit 16 must stay set for the frame that waits.
    base = len(case.block.stream[0])
    first_beat = len(case.beats)
    case.append(case.pattern_volume(21))
    case.append(case.pattern_volume(22))
    third = case.pattern_volume(23)
    case.command(OP_SEND_ASYNC, len(case.beats) + len(third), first_beat + 1, 20000)
    case.wait_pixels(base + 1, 0, 20000)
    case.read(lines_out)
    case.read(frame_count)
    case.append(third)
    case.wait_pixels(base + 2, 0, 20000)
    case.read(lines_out)
    case.read(frame_count)
    assert case.block.read(lines_out) == 0x10001
    case.wait_sent(20000)
    case.sync()
    case.read(lines_out)

    # Frames of two lines of one pixel, each held at its first pixel until
    # the next volume has been placed against a read
    case.geometry(0, (5.5, 5.5, 11.0), (0, 0, 0), (0, 0, 0.25), 1, 2)
    assert [m.need for m, no_read, line_last, first in frame_of(case, 0).pixels] == [2047] * 2
    enable(case, 1, 1)
    case.hold_at(0, len(case.block.stream[0]))
    case.send(case.pattern_volume(30))
    case.wait(50)
    case.check_valid(0)

    # The old first pixel leaves one edge before the read, k edges after
    # the frame start: k = 0 is a start at the edge of the tuser transfer,
    # and k = -1 a start at the access edge
    seed = 31
    for k in range(-1, 13):
        placed_read(case, seed, -1 - k, -1)
        case.wait_sent(20000)
        case.wait(50)
        case.check_valid(0)
        seed += 1

    # Reads at the frame start and at the tuser transfer, with the frame
    # before waiting or not, and later reads of frames started before the
    # old first pixel left
    for start_offset, release_offset, later in ((0, 3, True), (-1, 2, True), (-3, 0, True),
                                                (0, 0, False), (0, -5, False),
                                                (-1, -6, False), (2, 0, False)):
        placed_read(case, seed, start_offset, release_offset)
        if later:
            case.read(lines_out)
        case.wait_sent(20000)
        case.wait(50)
        case.check_valid(0)
        seed += 1

    case.ready(0, READY_ALWAYS)
    case.sync()
    case.read(lines_out)
    case.read(frame_count)

    # Sixteen frames of one pixel wait behind the held stream, so that the
    # count takes every bit, and a core reset then clears it
    case.geometry(0, (5.5, 5.5, 11.0), (0, 0, 0), (0, 0, 0), 1, 1)
    enable(case, 1, 1)
    case.hold_at(0, len(case.block.stream[0]))
    for count in range(1, 17):
        case.send(case.pattern_volume(seed))
        seed += 1
        if count in (4, 8, 16):
            case.read(lines_out)
    case.check_valid(0)
    case.block.core_reset()
    case.command(OP_CORE_RESET, 6, len(case.block.stream[0]), len(case.block.stream[1]))
    case.ready(0, READY_ALWAYS)
    case.read(lines_out)
    case.read(frame_count)


def case_slice():
    case = Case("slice", 112)
    start(case, 512, u88(14), u88(14))

    # A sector slice on both planes, walked as arcs from 400 to 447 samples
    # across tangents -0.5 to +0.5: no pixel is late. Plane 0 is turned 30
    # degrees about the z axis, plane 1 is the y-z plane.
    case.sector(0, 400.0, 1.0, 0.5, 33, 48, kind=math.radians(30))
    case.sector(1, 400.0, 1.0, 0.5, 33, 48, kind="yz")
    enable(case, 3, 3)
    case.send(case.pattern_volume(3))
    case.sync()
    assert case.block.late_count == [0, 0]
    case.read(PLANE_BASE[0] + LATE_COUNT)
    case.read(PLANE_BASE[1] + LATE_COUNT)
    case.read(ADDR_STATUS)

    # The same sector as straight lines at depth 400 to 447 samples: the
    # line ends lie 23 pairs above the centre, so most of each line is late
    half = 200.0
    turn = math.radians(30)
    step = 2 * half / 32
    case.geometry(0, (-half * math.cos(turn), -half * math.sin(turn), 400.0),
                  (step * math.cos(turn), step * math.sin(turn), 0), (0, 0, 1.0), 33, 48)
    raster_yz(case, 1, 400.0, 1.0, half, 33, 48)
    enable(case, 3, 3)
    case.send(case.pattern_volume(4))
    case.sync()
    total = 33 * 48
    case.notes.append("straight lines late %d and %d of %d (%.1f%% and %.1f%%)" % (
        case.block.late_count[0], case.block.late_count[1], total,
        100.0 * case.block.late_count[0] / total, 100.0 * case.block.late_count[1] / total))
    case.read(PLANE_BASE[0] + LATE_COUNT)
    case.read(PLANE_BASE[1] + LATE_COUNT)
    case.read(ADDR_STATUS)
    case.save(watchdog=200000)


CASES = (case_workload, case_idle, case_one_plane, case_backpressure, case_window,
         case_planes, case_core_reset, case_port_reset, case_commit, case_lone_rate,
         case_deep, case_slice)


def main():
    os.makedirs(CASE_DIR, exist_ok=True)
    for make in CASES:
        make()


if __name__ == "__main__":
    main()
