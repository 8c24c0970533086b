.. ============================================================================
.. design_review.rst
.. Review findings against the Chaves-MPR plan
.. ============================================================================

=========================
Chaves-MPR Design Review
=========================

1 Review
========

The plan of Chaves-MPR was reviewed before any design work by reviewers who
had taken no part in it and had only the statement of work and the plan. They
worked concrete cases through it step by step, recomputed its budgets, and
reported only faults that they could show with a failing case. The plan was
then fixed, and the Chaves-MPR Block Specification carries every fix. A later
change of the architecture is reviewed in the same way and added here.

A finding is serious when its case loses pixels, hangs the block or cannot be
placed, and moderate when it costs timing margin or appears only in a rare
sequence.

2 Findings
==========

The findings are listed below with the test or run that covers each. The
testbench runs are those of the Chaves-MPR Block Specification, section 10.
The layout runs are recorded in ``runs/`` as R3 (first placement) and R4
(first full pass with the whole sign-off run).

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Plane 0 alone, R = 256, ``pix0_tready`` every other cycle, a 128 by
       64 zoom box in the x = 0 plane with lines at z = 100, 101 and on. The
       writer's floor followed the lowest queued pixel and reached beat
       15,015 (pair 58, in the same word slot as pair 50) during line 100.
       The 91 center pixels of line 101 (r = 101, pairs 50 and 51) were
       overwritten before they were mapped and left as 0 on every odd line.
       Which pixels were lost depended on the ``tready`` pattern, so no model
       could predict them.
     - serious
     - Lateness is decided by geometry alone. Each plane keeps a high-water
       pair H, a pixel is late when k0 + 5 < H, and the writer takes pair p
       only while p is at most the plane's anchor plus 2.
     - ``window`` and ``backpressure``, bit-exact with the model and with a
       late count of 0 where the geometry stays in the window
   * - L1
     - Plane 0 alone, R = 512, lines at constant z with y = 0 and x from -64
       to +64 in steps of 1/8. On line z = 200 the range falls from 209.99 to
       200.0, well inside the window. The writer rewrote pairs 100 and 101
       before the line's center was mapped, and all 643 pixels with
       ``|x| < 40.2`` left as 0 on every line.
     - serious
     - Same as O1. On that line H is 105 (r = 209) and the lowest k0 is 100,
       and 100 + 5 is not below 105, so no pixel is late.
     - ``window``, with one dip within the history (late count 0) and one
       beyond it (late pixels and ``LATE_COUNT`` exactly as the model)
   * - O2
     - R = 256, full load, plane 0 a raster from depth 16 and plane 1 a zoom
       from depth 128. Both queues filled while waiting for beats, and the
       mapper stalled on a plane 1 pixel whose queue was full. Plane 0
       drained its 12 entries and then received no pixel. Plane 1 waited for
       beat 16,401, the writer for plane 0's floor at about 4,200, plane 0
       for the mapper and the mapper for plane 1's queue. The block hung, or,
       with an empty plane setting no floor, about 96 of plane 0's 128 lines
       left as 0.
     - serious
     - A walker issues a pixel only with a credit that counts the plane's
       pixels already in the mapper, so the mapper never stalls. The credit
       loop of at most 16 cycles keeps one pixel per cycle in total at any
       QUEUE_DEPTH from 8 to 15.
     - ``planes``, checked against the model and for completion within a
       bounded cycle count, ``workload`` (``pixels_per_kilocycle`` at least
       995) and ``lone_rate``
   * - L2
     - Both planes start at the apex, plane 0 with 128 and plane 1 with 256
       pixels per line. Plane 0 descends twice as fast and reaches pair 18
       while plane 1 is at pair 9, and its head needs beat 4,608, one beyond
       plane 1's floor of 4,607. Queue 0 filled, the mapper stalled with
       plane 1 pixels behind it, and queue 1 drained. The block hung with
       ``beam_ready`` low, or wrote on and lost plane 1's pixels. Holding one
       stream off did the same to the other plane.
     - serious
     - Same as O2. A plane held off by its stream also holds the window by
       its anchor, so the input and then the other plane stop without losing
       data.
     - ``planes``, with 128 and 256 pixels per line and one stream held off
       for several thousand cycles, and ``backpressure``
   * - L3
     - R = 512, ``rst_n`` pulsed at beat 10,000 while the beamformer kept
       streaming. The block counted the next beat as beat 0, R had been
       cleared to 0, and nothing on the beam input marked a volume start, so
       every later volume was misaligned by about 10,000 beats.
     - serious
     - ``beam_first`` marks the first beat of every volume. After a core
       reset or a framing error the writer drops beats until
       ``beam_first``. R resets to 16 and is clamped to an even value from 16
       to 4096.
     - ``core_reset``, with the reset in mid-volume, an access in the first
       cycle after it, and a misplaced and a missing ``beam_first``, and
       ``port_reset`` for the other reset alone
   * - L4
     - After reset the host enables plane 1 and then writes its eleven
       geometry registers, about 2.4 us of register traffic against a
       17.4 us volume at R = 16. About one update in seven straddled a volume
       start and mixed old and new registers. A frame started with 0 pixels
       or 0 lines had no last pixel, so the end-of-volume wait never ended.
     - moderate
     - Writing ``CONTROL`` arms a commit, and an armed plane copies its whole
       geometry at the next volume start. A plane with 0 pixels per line or
       0 lines starts no frame.
     - ``commit``, with geometry rewritten and committed during a frame and a
       zero-size plane enabled beside a normal one
   * - B1
     - Each pin gap is 120 by 219.77 um, 26,372 um2. The two output FIFOs
       alone are 576 scan flops of 63.50 um2, 36,578 um2, and with their read
       multiplexers, clock gates and stream registers about 48,600 um2, 1.84
       times the upper gap. The lower gap was 75% full with the writer
       before halos and the beam and write buses.
     - serious
     - The gaps hold only the input skid register and the stream registers
       with their ``tready`` logic. The output FIFOs and the writer's
       counters sit at the channel center.
     - R3: beam gap 14.3% and pixel gap 8.1% dense after placement, with
       only their fenced cells, and the congestion map
   * - B2
     - A minimum over 16 keeps of 20 bits per plane took four
       compare-and-select levels of about 1.85 ns each, plus the compare
       with the beat index and about 900 um of wire, about 10 ns against
       8.51 ns. A registered floor missed a request that became head in the
       same cycle, so the writer could overwrite the word that its read
       needed two edges later.
     - moderate
     - The floor is replaced by the anchor rule, one compare of the next
       beat's pair against each plane's anchor plus 2. The anchor never
       exceeds the H of an unread pixel, so a stale anchor only holds the
       writer longer.
     - RTL assertion, kept through every run, that no SRAM word is written
       and read in one cycle. A read of a word rewritten since its pixel was
       mapped gives a wrong pixel, which the bit-exact comparison of every
       run catches; the ``planes`` run holds the writer one pair from such a
       word, and a mutant that lets it run ahead fails there
   * - B3
     - 8.51 ns less 6.5 x 1.05 ns for the macro's clock-to-output with
       derate and 0.255 ns of uncertainty leaves 1.43 ns. The capture flop's
       setup at the slow corner is 0.31 to 0.34 ns, so only about 1.1 ns is
       left for wire and skew.
     - moderate
     - The plan states 1.1 ns and allows nothing between ``B_DOUT`` and the
       capture flop, which stands within about 100 um of its bank's pins.
     - R3: the eight read paths at +1.226 to +1.227 ns at the slow corner,
       capture flops at most 19.4 um from their pins. R4: each bank's macro
       and gates on one clock leaf, and setup met at every corner after
       routing

3 Changes After the First Placement
===================================

Two changes of the layout depart from the plan. They were reviewed in the
same way, by a reviewer who had only the statement of work, the plan and a
description of each change, and who worked the drop, current and timing
through by hand. No fault could be shown. The two conditions that the review
raised are listed below with the run that covers them.

.. list-table::
   :header-rows: 1
   :widths: 18 32 10 20 20

   * - Change
     - Case worked through
     - Severity
     - Fix or reason for none
     - Test or run
   * - G1: Metal5 straps over the SRAM block only, Metal1 rails stacked
       straight up to the TopMetal1 straps over the cells
     - All 26.7 mA of cell current in the east half at six times the mean
       density gives 1.9 mV of drop (0.16%). A 1 pF driver switching every
       cycle beside a strap puts about 0.14 mA through one via stack, over
       the LEF's per-area limit of 72 uA for five Via1 cuts.
     - none shown
     - Metal5 straps across the cells blocked the rail via stacks. The grid
       current check reads the cut limit per um2 of cut area, the stricter
       of the LEF's and the process specification's readings.
     - R4: 0.08% static drop, worst via at 0.56 of the per-area limit
       (``make check-grid-current``)
   * - C1: each bank's SRAM clock pins hung on the leaf of its clock gates
       after the tree is built, so the macro is clocked one gate ahead of
       its registers
     - The read path gains about one gate delay of setup margin (+1.45 to
       +1.85 ns by hand against +1.18 balanced). Hold into the address and
       data pins improves by 0.26 to 0.44 ns but is still short before
       repair at both corners, the slow corner being the worse.
     - none shown
     - The tree builder put the macros on leaves of their own, far from
       their registers. Hold is repaired at both corners, and the macro's
       clock pin slew stays within its limit.
     - R4: hold met at every corner (+0.075 ns worst), setup +1.324 ns, and
       clock slew 66 ps at the typical corner

4 Second Review of the Plan
===========================

A second review of the plan worked six further cases through it. Each case
was first run on the design as it stood, by a directed testbench run or by the
reference model, which is bit-exact with the RTL. The outcome on that design
and the fix are listed below. Figures named "before" come from the design at
the first full pass, and the runs named in the last column are those of the
Chaves-MPR Block Specification, section 10.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The straight walker adds a constant pixel step, so a line at constant
       depth z = 400 samples with x/z from -0.5 to +0.5 dips from range 449
       to 400. The first pixel sets H = 224, and every pixel with r below 438
       is late. Before: 89 of 101 pixels of each line were late (88%), and
       the model agreed, so every comparison passed on a black image. No
       program of the straight walker gives a late-free sector of that width
       at that depth.
     - serious
     - The walkers step each line along an arc of constant range by a second
       difference (``CURVATURE``), and the range rises from line to line
       (``STEP_DELTA``). The late rule stays for misprogrammed geometry.
     - ``slice``: the sector as arcs with no late pixel, and as straight
       lines with the late count the model predicts
   * - S2
     - A misplaced ``beam_first`` while a plane's head pixel needs a later
       pair. Before: the block did not hang, because the close marked the
       volume as written, but each unfinished pixel read whatever its bank
       words held (187 distinct stale values among 256 pixels of one plane),
       which no model can predict.
     - moderate
     - A pixel whose need is at or above the closed volume's beat count is
       granted without a read and leaves as 0. The held beat starts the next
       volume, so no good volume is lost.
     - ``core_reset``: the close right after a beat that seven pixels need,
       every pixel after the close compared, and the next volume in full
   * - S3
     - Plane 0 with twice the pixels per range pair of plane 1, both streams
       ready. Plane 1 waits for the window behind plane 0, which alone could
       not pass QUEUE_DEPTH over the 13-cycle credit loop. Before: 879 pixels
       per kilocycle against 995 required, and a lone plane at 0.615 pixel
       per cycle.
     - serious
     - Each queue has 5 landing entries beyond QUEUE_DEPTH, so a plane's
       credits cover the whole credit loop at any accepted depth.
     - ``lone_rate``: ``FIGURE unequal_pixels_per_kilocycle`` and the
       lone-plane rate, each at least 995 per thousand
   * - S4
     - R = 4096 and a pixel on the axis at depth 3000 samples. A 24-bit
       coordinate with 12 fraction bits in units of one sample stops below
       2048, so the depth wrapped to -1096 and the pixel left as outside.
       No sample from 2048 on could be shown on the axis.
     - serious
     - One coordinate unit is two range samples, and the range is taken
       from ``S >> 6``. The tangents are unchanged.
     - ``deep``: pixels on and near the axis down to about 4000 samples
   * - S5
     - R = 18, the last pixel of a frame at a = 0, e = 0, r = 16 (slot 0),
       granted after the volume's last beat while the next volume's first
       beat (the same word in bank 0) waits at the input. The read could meet
       the write if the writer started the volume on the grant.
     - none shown
     - None needed. The read is at edge 2 after the grant, the next volume
       starts at edge 3 and its first SRAM write is at edge 4, two edges
       later. The RTL asserts that no word is written and read in one cycle.
     - ``lone_rate``: the case as a directed test, with the pixel compared
   * - S6
     - The host arms a commit and starts writing the next plane position
       before the volume starts. Before: the volume start took the new
       ``ORIGIN_X`` with the rest of the old geometry. A grid center written
       during a frame changed the mapping from the next mapped pixel on,
       which the model could not reproduce.
     - moderate
     - A geometry write disarms its plane's commit, and a grid write disarms
       both. Each plane copies the grid with its own commit and maps with
       that copy.
     - ``commit``: a torn write, a grid write during a frame, and two planes
       on different grids

5 Review of the Changes
=======================

The changes of section 4 were reviewed in the same way, by a reviewer who had
only the statement of work and the changed plan. The reviewer worked the
fixed-point fields, the window, the early close, the commit orderings and the
throughput through by hand and with small models of the arithmetic. The
faults shown are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Three exact 24 by 24 multiply-adds per walker make each walker's arc
       step about 9,600 cells, so the block grows by at least 54% over its
       planned size.
     - serious
     - One arc datapath serves both walkers, because the issue takes at most
       one pixel per cycle in all. The planned size is corrected in the
       Chaves-MPR Block Specification, section 5.
     - R6c: 48,596 synthesized cells against 57,268 with an arc datapath per
       walker
   * - T2
     - R = 64 and a misplaced ``beam_first`` right after beat 4114, which a
       pixel at a = 1, e = 0, r = 31 needs. A writer that wrote nothing after
       the close would leave that pixel unresident, and the block would hang.
     - serious
     - The plan's wording was wrong, and the RTL writes every beat taken
       before the misplaced one. The close takes effect with the write of
       beat n - 1, and the interface text now says so.
     - ``core_reset``: the close right after a beat that seven pixels need
   * - T3
     - ``CURVATURE`` is below 2^-8, so a 90-degree sector of 16 pixels per
       line needs K = 0.011, which wraps.
     - moderate
     - The bound is stated: at most 3.58 degrees per pixel, and K = 0 for a
       coarser line.
     - Specification, section 4.2
   * - T4
     - A 64 by 64 frame over 90 degrees and the whole depth needs a
       ``STEP_DELTA`` component of 0.578 units, which wraps.
     - moderate
     - The bound on ``dr * 2 * sin(a / 2)`` is stated.
     - Specification, section 4.2
   * - T5
     - The accuracy was argued for 1,024 pixels per line only. The rounding
       of ``LINE_STEP`` moves each line start, so the error grows with the
       line count.
     - moderate
     - The host takes a from the rounded K. The specification gives no bound
       on the error, only that it grows with the pixel and line counts.
     - Specification, section 4.2
   * - T6
     - Five landing entries cover a 13-cycle loop exactly, while the plan still
       allowed 16. At 14 cycles a lone plane would fall to 0.93.
     - moderate
     - The loop is derived edge by edge, the landing count is derived from
       it in the RTL, and the testbench measures a lone plane at depth 8.
     - ``lone_rate``: 1000 per thousand
   * - T7
     - The landing entries cost about 1,345 cells that the sizing did not
       show.
     - moderate
     - Section 5 of the specification counts them.
     - Synthesis
   * - T8
     - A grid write at the edge of a volume start had no stated outcome.
     - moderate
     - The copy holds the grid from before the edge, and the write waits.
     - Interface specification, section 8
   * - T9
     - R is not under the commit. Shrinking R before the new geometry's
       commit maps an old frame against the smaller R, and about 75% of it
       leaves as 0.
     - moderate
     - The safe order of the two writes is stated.
     - Interface specification, section 8
   * - T10
     - The plan gave A and E at least 19 bits, but legal values need 21
       (``AZ_SCALE`` 0xE100, ``AZ_CENTRE`` 0xFFFF and q = 32767 give
       A = 526,320). In 19 bits that wraps to an inside beam.
     - moderate
     - The width is stated as 21 bits. The RTL of release 1.0 formed A and E
       in 22 bits. Release 1.1 forms them in 18 bits with a flag that marks
       any offset of 2^16 or more as outside (section 6, U1).
     - Specification, section 4.3

6 Review of the Release 1.1 Changes
===================================

The RTL changes of release 1.1 were reviewed in the same way, by a reviewer
who had only the changed RTL, the specification and the reference model. The
changes shift the output FIFO and the queue array on every write, keep 59 of
the 71 entry bits in the queue array and next-head register, narrow the
mapper's beam adder with a flag for large offsets, take the range index from
a later root stage, reduce the arc step's digit rows column by column, and
size the issue credits from the queue entries. The reviewer worked the cases
below by hand, and compared each changed module with its release 1.0 form in
simulation on the same stimulus, at QUEUE_DEPTH 8 and 15. A comparison with a
deliberately wrong queue read slot failed, so the comparisons can fail. No
case failed, and the cases worked are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Id
     - Case
     - Covered by
   * - U1
     - ``AZ_SCALE`` 0xE100, ``AZ_CENTRE`` 0xFFFF and q = 32767 (finding
       T10). Product bits 30:28 are 7, so A = 526,320 stays outside.
     - Model of the edge 9 arithmetic
   * - U2
     - Every q at scale 0xFFFF with centres 0, 0x0EFF, 0x0F00 and 0xFFFF,
       which gives the largest offsets in both directions, and the negative
       floor at fraction 0 and 1
     - Model of the edge 9 arithmetic, 3,347,797 cases
   * - U3
     - Pixels that read at a = 14, e = 14, r = 4094, r = 0 and odd and even
       r, with the need that the queue forms again at the head
     - Mapper and queue comparison
   * - U4
     - An outside pixel whose indices reach the queue unmasked, and a late
       pixel, both granted without a read and leaving as 0
     - Mapper comparison, testbench
   * - U5
     - R taken one edge later in the mapper. A volume starts only with no
       frame in progress, so no pixel is in the mapper when R changes.
     - Interface specification, section 3
   * - U6
     - Queue of 13 and 20 entries when full, empty, and with a push and a
       pop in one cycle at every count
     - Queue comparison, 2,000,000 cycles at each size
   * - U7
     - Output FIFO at 0, 1, 15 and 16 entries with ``tready`` low, and a
       push and a load in one cycle at 16
     - FIFO comparison, 2,000,000 cycles
   * - U8
     - Issue credits at 13 and 20 entries, in 4 and 5 bits
     - Issue comparison
   * - U9
     - Arc step with the top digit's negation bit moved into the constant
     - Arc step comparison, 400,000 steps
   * - U10
     - Grant-to-pixel latency, credit loop and both throughput figures
     - ``lone_rate``, ``workload``: 1000 per thousand, 13 cycles

The review made four statements of the specification untrue, and section 5
of the Chaves-MPR Block Specification now gives the queue entry as stored,
the rebuilt need bits and the undefined fields of a pixel that needs no
read. Two costs were noted for the layout runs to measure: an 11-bit
increment now stands in series before the mapper's high-water compare at edge
10, and every FIFO push and queue array write clocks all entries. The first
leaves the layout's setup slack positive (run record R13), and the second is
counted in the power loads of section 9.3 of the specification.

7 Review of the Release 1.2 Change
==================================

Release 1.2 adds ``LINES_OUT`` to each plane block and moves ``ID`` to
revision 2, made as an ECO on the frozen layout of release 1.1 (Chaves-MPR
Block Specification, section 12). The change was reviewed twice: its plan
before it was built, and the change as built, by working cases through its
RTL. For a change to a signed-off layout, a finding is also serious when it
keeps the change from passing sign-off.

The review of the plan gave five findings, and each is fixed in the change as
built. They are listed below with the check that covers each. The checks on
the 1.2 layout are those of the change's own sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The revision change failed the cases that read ``ID``. The ``idle``,
       ``commit`` and ``port_reset`` command files read ``ID`` seven times
       and expect revision 1. The bench opens its cases from the project's
       root, so a patched bench would still read the frozen cases, and three
       runs and the idle power load would fail.
     - serious
     - The case patch also changes those reads in the copy's command files,
       which are generated from the patched model. The patched bench takes
       its case folder from the plusarg ``+cases``.
     - The ECO configuration's ``bench``, ``gatesim`` and ``mutants``
       checks, and the power loads on the 1.2 layout
       (``make VARIANT=eco check-power``)
   * - E2
     - The nets that the change adds across the block were not buffered. The
       stream registers sit at the pixel gap and the register file by the
       east edge, about 2.5 mm apart. One unbuffered count bit carries over
       0.35 pF against the 0.3 pF limit of a small flop's output, and the
       timing ECO stage repairs only slack.
     - serious
     - The patch stage repairs the design rules of the new and changed nets
       before the incremental route, with every start cell held. Its buffers
       count in the cell goal.
     - Sign-off's ``electrical`` check on the 1.2 layout
   * - E3
     - A 12-bit counter behind one new clock gate gives that gate 12 sinks
       against the fanout limit of 8. The gate is also a new clock-tree cell
       and a new leaf sink, which the ``except`` list of ``[frozen]`` did
       not name.
     - serious
     - The counter flops have no clock gate, because their enable follows
       ``tready`` late in the cycle (Chaves-MPR Block Specification,
       section 9.2). Each new leaf buffer drives at most 8 flops, each
       plane's new leaves hang from one new branch buffer, and the
       ``except`` list of ``[frozen]`` names the new flops and the new clock
       leaf and branch buffers.
     - Sign-off's ``electrical`` and ``frozen`` checks on the 1.2 layout
   * - E4
     - The low read-data bits change for both ``LINES_OUT`` and ``ID``, and
       the fan-in cone of each such bit is the whole read multiplexer of
       about 40 inputs. Copying the resynthesized cones brings about 500
       renamed cells and overruns the cell goal.
     - moderate
     - The patch keeps the old logic and adds one term in front of each
       changed bit of the read data register, and two gates for ``ID``.
       Sign-off's ``equiv`` proves the result equal to the new netlist.
     - The frozen figure ``cells_added`` against its goal of 530
   * - E5
     - A plane ends a frame of 64 lines, the host commits a geometry of 16
       lines and the next volume starts. ``FRAME_COUNT`` advances at once, but
       a count that resets only on the first pixel still reads 64 while the
       new frame waits for residency, for up to about 256,000 cycles. Clearing
       the count at the frame start instead would miscount an old last pixel
       still held by back-pressure.
     - moderate
     - The count belongs to the frame on the stream. Bit 16 is set at the
       frame start and cleared by the transfer with ``tuser``.
     - The ``planes`` and ``backpressure`` runs of the release 1.2 bench,
       across a volume start with the old last pixel held and a long wait
       for residency

The change as built was then reviewed by working cases through the RTL change,
against the Chaves-MPR Interface Specification, sections 3, 4 and 6 to 8, and
the RTL around it. The cases were run on the patched RTL in a directed
testbench of the whole block, simulated four-state with Poppy and the kit's
cell and SRAM models. That testbench was written for the review and is not
part of the project. It polls ``FRAME_COUNT`` and ``LINES_OUT`` through the
register port, checks the count and bit 16 against a reference of the function
at every ``clk`` edge, and checks every read of ``LINES_OUT`` against the
value from before its access edge. Its cases are ``deep``, ``held``, ``tall``,
``random``, ``enable``, ``reset`` and ``map``. The project bench also ran, all
12 runs, on the patched RTL with a copy of the frozen cases. A copy of the RTL
with the fix proposed for V7 ran through the same directed cases, and a timing
report of the release 1.1 layout sized the margins of the new paths.
Synthesis, a layout of the change, sign-off, the project's own checks, the
equivalence check and the scan flush were not run, and case V9 was worked by
reading only. Two faults were shown, V7 and V14, and every case worked is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 30 19

   * - Id
     - Case worked through
     - Severity
     - Fix
     - Covered by
   * - V1
     - A frame of one pixel (P = L = 1). Its only transfer carries ``tuser``
       and ``tlast``, so the count loads 1 and bit 16 clears at that edge.
       ``LINES_OUT`` reads 0x00010000 from the start and 0x00000001 after
       the transfer, which is counted once.
     - none shown
     - None needed. The ``tuser`` term takes priority over the ``tlast``
       term and loads ``tlast`` itself.
     - Directed ``deep`` and ``held``
   * - V2
     - P = 1 and L = 4,095. The first transfer sets 1 and each of the 4,094
       later ones adds one, so the count ends at 0xFFF. It reads 0x00010FFF
       after the next start and restarts at 1 with the next ``tuser``
       transfer.
     - none shown
     - None needed. L is at most 4,095 and every frame starts with a
       ``tuser`` transfer, so the 12 bits never wrap.
     - Directed ``tall``, two frames
   * - V3
     - Back-pressure holds a pixel with ``tlast``. The count moves only at
       the edge at which the pixel leaves, so it reads the line before for
       the whole hold, whether 1 cycle or 10,000.
     - none shown
     - None needed. The count follows the transfer, not the load of the
       stream register.
     - Directed ``random``: 60,000 cycles of random ``tready`` with holds
       of up to 4,000 cycles, the count equal to the reference at every edge
   * - V4
     - The enable is cleared while frame 2 streams. The frame finishes,
       ``LINES_OUT`` reads 0x00000008 (L = 8), ``FRAME_COUNT`` stays 2 and
       bit 16 is not set again.
     - none shown
     - None needed. The enable acts only at a volume start.
     - Directed ``enable``
   * - V5
     - A core reset in mid-frame with the count at 2. The count and bit 16
       clear with the core reset and read 0 at each of the 40 edges around
       the pulse. The host then reads ``LINES_OUT`` 0 and ``FRAME_COUNT`` 0.
     - none shown
     - None needed. The reset term of the frame-start enable is high only
       while the same reset holds bit 16 clear (V10).
     - Directed ``reset``
   * - V6
     - A read whose access edge is the edge of a ``tlast`` transfer. The
       read data register samples the read multiplexer at the access edge,
       and the multiplexer is fed by the count as it stood before that edge.
     - none shown
     - None needed. The read returns the value from before the edge
       (Chaves-MPR Interface Specification, section 8).
     - Directed ``tall`` and ``random``: 156 reads met a change of the
       count, and all returned the earlier value
   * - V7
     - A volume start while the old frame's first pixel is still in the
       block. A frame ends at the grant of its last pixel, about 10 cycles
       before that pixel leaves, and the next volume can start in that gap.
       Plane 0 alone at R = 16 with P = L = 1, its pixel needing the
       volume's last beat and ``pix0_tready`` always high: bit 16 is set 3
       edges after the grant, and the old pixel, which carries ``tuser``,
       leaves 7 edges later and clears it. For the next 2,051 cycles, while
       frame 2 waits for its beats, the host reads ``FRAME_COUNT`` 2 with
       ``LINES_OUT`` 0x00000001, the word of a finished frame with nothing
       waiting. Without back-pressure this needs a frame of up to 7 pixels
       granted at the end of a volume. With back-pressure the old first
       pixel can also be held past the start, and the outcome then depends
       on the cycle in which ``tready`` returns.
     - moderate
     - Not made in release 1.2. The review proposed a count of started
       frames whose first pixel has not left, 5 bits per plane, with bit 16
       set while the count is not 0. The function of release 1.2 defines
       the clear of bit 16 as the transfer with ``tuser``, and the RTL
       implements that definition.
     - The review's directed ``deep``, ``held`` and ``random``, which found
       the state on the RTL as built and not with the proposed count. No
       test of the project covers it.
   * - V8
     - A new frame waits long for residency, with the frame before fully
       sent. Bit 16 stays set and the count holds L for the whole wait
       (0x00010008 for 659 cycles in ``enable``).
     - none shown
     - None beyond V7, which is the only way the bit clears early.
     - Directed ``enable`` and ``held``
   * - V9
     - Test mode and scan. The 26 new flops are on the free-running clock,
       reset by the core reset, with no gate. The scan replacement swaps
       them like every other flop, so they shift chain data while
       ``scan_en`` is high. In capture their inputs are pins and scan flops,
       and they are seen on the chains and through the read data register.
       The change adds no clock, reset or gate, and leaves the reset
       synchronizer and the ``test_mode`` multiplexer alone.
     - none shown
     - None needed. Nothing in the change depends on ``scan_en`` or
       ``test_mode``.
     - Worked by reading. The scan flush (``make scan-flush``) on the 1.2
       layout, not run by the review
   * - V10
     - What else sets bit 16. Its enable is that of ``FRAME_COUNT``, a frame
       start or the core reset. The synchronizer releases the core reset
       just after an edge, so the reset term is low again by the next edge.
     - none shown
     - None needed. In operation only a frame start sets the bit. In test
       mode a reset released at the pin just before an edge could set it,
       which is the exposure ``FRAME_COUNT`` has had since release 1.0. A
       tester that releases reset with the clock stopped avoids both.
     - Directed ``reset``: bit 16 low at all 40 edges around the pulse
   * - V11
     - A frame start and a ``tuser`` transfer in one cycle, with
       back-pressure or when a frame's first pixel was granted 7 edges
       before its last. The count restarts for the frame before, and bit 16
       stays set because the start wins.
     - none shown
     - None needed. This is the outcome that the Chaves-MPR Interface
       Specification, section 8, gives. One edge later the same transfer
       clears the bit (V7).
     - Directed ``held`` with ``tready`` returning at the start edge
   * - V12
     - The register map, read after two planes had run: all 32 offsets of
       the global block and of both plane blocks, and offsets 0x00, 0x01 and
       0x11 of every other block up to 0x3FF. Against release 1.1 only
       0x000 (``ID`` bits 1:0), 0x111 and 0x211 differ. Offsets 0x12 to 0x1F
       of both planes read 0, a write to ``LINES_OUT`` is ignored, and
       offset 0x11 disarms no commit and clears no late count.
     - none shown
     - None needed.
     - Directed ``map`` on both RTLs, 212 reads compared
   * - V13
     - The read data register samples once at the access edge and holds
       while the acknowledge crosses to ``reg_clk``, so no later change of
       the count reaches the host for that access.
     - none shown
     - None needed, as V6.
     - Directed cases: over 6,000 checked reads of ``LINES_OUT`` with no
       error
   * - V14
     - The project bench on the patched RTL with the frozen cases, as a
       bench without the case patch reads them. ``idle``, ``port_reset``
       and ``commit`` fail on the ``ID`` read, which expects 0x4D505201,
       and the other nine runs pass bit-exact. The frozen model also reads
       0 at offset 0x11, so no frozen case can expect a nonzero
       ``LINES_OUT``.
     - serious
     - Finding E1, fixed by the case patch. The patched model reads
       revision 2 and ``LINES_OUT``, and the cases are generated from it.
     - As E1
   * - V15
     - Timing and placement. The fence of the pixel gap holds only the cells
       on the pixel ports, so the placer places the count. On the release
       1.1 layout at the slow corner, ``tready`` to the existing stream
       counter has +1.794 ns through nine cells, where the new path needs
       about three, and a register-file source to the read data register
       has +3.490 ns. The count bits cross about 2.4 mm to the read
       multiplexer.
     - none shown
     - None shown without a layout. About 1 to 1.5 ns of repeated wire, an
       estimate, still leaves the read path positive.
     - Sign-off's slow-corner setup on the 1.2 layout, from ``tready`` to
       the count and from the count to the read data register

V7 is not fixed in release 1.2. The behaviour is given in the Chaves-MPR
Interface Specification, section 8, and the README lists it among the known
weaknesses.

8 Review of the Release 2.0 Plan and Spares
============================================

Release 2.0 takes the function of release 1.2 into the sources and gives the
block a new layout that carries spare cells for later fixes in the metal
layers alone (Chaves-MPR Block Specification, sections 13 and 14). The plan
was reviewed before the layout was built, and the spares were then reviewed
on two layouts as built, an early one and the current one that replaced it.
A finding is minor when it leaves a statement of the specification or a test
short, or costs only power or area, with no failing case in function, timing
or sign-off.

The review of the plan gave nine findings. They are listed below with the
fix and the test or run that covers each. Where the review ran the covering
test on the current layout, its result is added. Cases A1 to A11 are those
of the layouts as built, given further below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The fold of the release 1.2 sources could not pass CI. A lock that
       still held the release 1.1 bench failed ``lock``. A copy taken from
       it brought back the 1.1 bench, whose ``idle``, ``commit`` and
       ``port_reset`` runs expect ``ID`` revision 1. The ECO bench and the
       ``VARIANT=eco`` build of CI applied the ``eco/`` patches to sources
       that already held them.
     - serious
     - The lock holds the release 1.2 bench and command files before the
       fold. The first commit checks the folded files against the lock and
       removes the ECO bench, the ``VARIANT=eco`` build and ``eco/``. The
       README says that earlier releases rebuild by make at their own
       commits and now fail sign-off only at ``lock``.
     - CI on the commit that lands the fold, and sign-off's ``lock`` check.
       CI passed on the fold's commit (6 checks), and ``lock`` passes in
       run R18.
   * - F2
     - The plan called release 2.0 a drop-in for release 1.2, which is false
       in ``shift``. Release 1.2 has chains of 1,043 flops (chain 6: 1,069)
       and 83, and release 2.0 adds the spare flops and stitches by location
       again.
     - serious
     - Release 2.0 is a drop-in in ``func`` only. The integration notes give
       the new chain lengths and say that test patterns are generated again
       from the release 2.0 netlist.
     - The scan flush on the 2.0 layout (A1), and the chain lengths in the
       integration notes. On the current layout the chains hold 1,064 flops
       (chain 3: 1,063) and 87, the lengths that the Chaves-MPR Integration
       Notes, section 11.1, give.
   * - F3
     - Tying every spare input stopped the chains. A spare clock gate with
       its test enable tied keeps its clock off in ``shift``, and a spare
       flop with an open Q is off its chain.
     - moderate
     - Each spare pin is connected as section 13.4 of the specification
       gives.
     - ``make scan-flush`` and the scan rule of ``make check-floorplan`` on
       the 2.0 layout. A1 shows the failing case on a copy. Both pass on a
       copy of the current layout, and the flush also passes on the
       finished one.
   * - F4
     - Spare clock gates are not free. The clock pin and latch of each gate
       toggle on every cycle, and the 26 free-running flops of release 1.2
       cost 0.15 mW idle.
     - moderate
     - The specification gives the idle power of one spare gate, and the
       idle load is measured with and without spares.
     - ``make check-power`` on the 2.0 layout, and A4. On a copy of the
       current layout it passes, and gives one gate 1.722 uW idle.
   * - F5
     - A ``dont_touch`` spare gate stopped the tree builders, because the
       scan-enable tree build and clock tree synthesis reconnect every sink
       pin.
     - moderate
     - Spare gates and flops stay free through scan stitching, the
       scan-enable and reset tree builds and clock tree synthesis, and are
       set ``dont_touch`` after.
     - The placement stage in CI and the clock tree stage (A7). Every spare
       of the current layout is ``FIRM`` and ``dont_touch`` from placement
       to the end.
   * - F6
     - The port arcs could not stay at release 1.1's. In release 1.1 the
       stream registers drive only their port buffers, and in release 2.0
       the counters read them too.
     - moderate
     - The counters read the stream registers through a duplicate flop or a
       tap buffer beside each driver. The aim is release 1.1's arcs within
       0.03 ns.
     - The views' arcs against the release 1.1 figures of the integration
       notes. The counters read a copy of ``tlast`` and ``tuser``, so the
       stream registers drive only their port buffers. The arcs of run R18
       still differ from release 1.1's by up to 0.82 ns (``pix0_tready``
       setup at the slow corner) after three attempts, because the new
       tree and the new netlist's ready paths moved them (Chaves-MPR
       Integration Notes, section 11.3). The aim stays open.
   * - F7
     - Spares could push the starting utilization out of its band of 52%
       within 1% (release 1.1 read 52.32%).
     - moderate
     - The check holds the function's cells to the band and bounds the
       spares' area apart, at most 0.6% of the core.
     - ``make check-floorplan`` in CI, seen failing once with a spare group
       removed. On a copy of the current layout it passes with 52.38% at
       the start and spares on 0.568% of the core.
   * - F8
     - The aim for the clock spread was tighter than release 1.1's own
       figure, 0.702 ns (1.724 to 2.426 ns).
     - moderate
     - The aim is 0.702 ns.
     - ``make check-clock-tree`` on the 2.0 layout. On a copy of the
       reviewed layout the spread is 0.784 ns at the slow corner (1.785 to
       2.569 ns), and 0.769 ns (1.805 to 2.574 ns) on the layout of run
       R18, 0.067 ns over the aim, which stays open.
   * - F9
     - No spare flop could serve the register port.
     - moderate
     - A small group at the east edge on ``reg_clk``, behind a spare gate of
       its own, reset by ``reg_rst_n`` and on chain 7.
     - The spare rule of ``make check-floorplan`` and the scan flush of
       chain 7 (A1, A8). Both pass on the current layout.

The spares were first reviewed on an early layout with 909 spare cells in 29
groups, on which cases A9 to A11 failed. The layout was then built again.
After the review it was built once more from the clock tree stage, with the
reset pins' port buffers held through repair, and that is the layout of run
R18. Its placement and spares are those reviewed here, and its clock tree
and the figures that follow from the tree differ a little (run record of
release 2.0, trials L3 and L6). The
current layout carries 1,061 spare cells in 37 groups: the local groups
``pix0``, ``pix1``, ``regs`` and ``beam``, 24 grid groups ``grid_C_R``, 8
edge groups ``edge_K_R`` between the SRAM block and the die's long edges, and
the ``reg`` group. They hold 120 spare flops and 41 spare clock gates. Five
``sg13g2_buf_2`` between the ``clk`` pin and the tree hold the clock arrival
at the pixel port registers to release 1.1's (Chaves-MPR Block
Specification, section 9.1).

Every case was worked again on copies of the current layout's placed, routed
and final databases, its chain table, the final netlist and parasitics of its
views, and the kit's Liberty files. Simulations ran four-state in Poppy on
the final netlist with the kit's cell and SRAM models and without delays. The
scan flush bench and the project bench each ran beside probes of every spare
flop and spare clock gate. The probes, a metal-only trial on copies of the
routed and finished databases and a power estimate were written for the
review and are not part of the project. The project's own scripts were run
on the copies without make: the floorplan check on the placed database, the
scan flush on the placed and the finished databases, the power check, the
spare timing check at the slow and fast corners and the clock tree check.
Sign-off itself was not run by the review, and the result of its
``constrained`` check was read from the log of a sign-off run of the current
layout while that run was still going. ``make check-pins``, ``make
check-views``, the equivalence checks and the planted faults were not run.
Every case worked is listed below with its result on the current layout.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 30 19

   * - Id
     - Case worked through
     - Severity
     - Fix
     - Covered by
   * - A1
     - A known stream through every chain in ``shift``. All eight chains
       returned their streams after exactly their lengths (1,064 on chains
       0 to 2 and 4 to 6, 1,063 on chain 3 and 87 on chain 7). Each of the
       120 spare flops held the bit that its chain position predicts at
       every edge, 2,192 bits on ``clk`` and 238 on chain 7. The spare flops
       lie in 61 runs on chains 0, 2, 5, 6 and 7. The ``regs`` group, for
       one, sits at positions 1,046 to 1,058 of chain 2 and shifted in order
       through both its gates. In a copy of the netlist with the test enable
       of one ``regs`` gate tied low, that gate never clocked, and chain 2
       failed on all 2,192 bits (finding F3).
     - none shown
     - None needed. The flush of the final netlist that the early layout's
       review proposed is now ``make scan-flush-final``, and its script
       passes on a copy of the current layout.
     - The review's flush of the final netlist, and ``make
       scan-flush-final``
   * - A2
     - ``scan_en`` low for 50 ``clk`` cycles after the flush, with the scan
       inputs toggling, then high for 20. Every spare gate gave 3,258 clock
       pulses in the flush (2,506 on ``reg_clk``), none while ``scan_en``
       was low, and 21 (16) once it was high again. No spare flop changed
       while ``scan_en`` was low. In ``func`` the tied ``GATE`` holds the
       spare flops in the same way.
     - none shown
     - None needed.
     - The review's flush of the final netlist
   * - A3
     - The project bench's ``core_reset`` run, with a core reset after
       7,019 beats while pixels flow, a read across a core reset and two
       reset pulses, one of them in test mode. The run passed bit-exact.
       All 120 spare flops read 0 at each of the 42,612 ``clk`` edges from
       the first reset on, with no unknown value. No spare flop clock pin
       and no spare gate output rose, while the spare gates' clock pins
       rose on every edge. With every spare flop output forced unknown
       after the first reset, the run still passed bit-exact, so the
       function does not depend on the spares. The ``port_reset`` run, with
       ``reg_rst_n`` pulsed during a read, gave the same results with the
       ``reg`` group.
     - none shown
     - None needed.
     - The review's runs of ``core_reset`` and ``port_reset`` on the final
       netlist
   * - A4
     - Idle power of an unused group, at 117.5 MHz from the kit's typical
       Liberty and the typical parasitics. The power check passes on a copy
       of the current layout, with 3.193 mW idle in the standard cells, 9.3%
       of the full load's 34.175 mW. It books 0.071 mW idle to the spares,
       all of it in the 41 spare gates, or 1.722 uW a gate, and 0.094 mW at
       full load, where the scan data pins of 33 spare flops follow the
       flops before them. That figure holds each instance's internal power,
       output switching and leakage alone. It leaves out the switching of
       each gate's clock pin and its branch of the leaf wire, which the
       power tool books to the leaf buffer, and the leaf buffers that serve
       only spare gates. By the review's estimate, the clock pin takes
       14.6 fJ a cycle at the 97 ps clock slew of section 9.1 of the
       specification (1.71 uW), its 4.98 fF pin adds 0.84 uW and its own
       branch of the leaf wire 13.4 fF on average (0 to 54.5 fF, 2.27 uW).
       The longest branches serve the edge groups. One gate then costs about
       4.8 uW, and the 41 gates about 0.20 mW with the ``reg`` gate at
       50 MHz. Five leaf buffers drive spare gates alone and add about
       30 uW. The spares leak 0.21 uW.
     - minor
     - About 0.23 mW in all, against 0.15 mW for the free-running flops of
       release 1.2. The idle load without spares that ``make check-power``
       prints is therefore about 0.16 mW high, and a figure for one gate
       must be read as its internal power alone. The limits are met with
       and without the spares.
     - ``make check-power`` on a copy of the current layout, and the
       review's estimate
   * - A5
     - Tie fanout at the limit. Of the 216 spare ties, 179 drive 8 inputs,
       5 drive 5 and 32 drive 2 (1,521 tied pins). The fullest, tie 19 of
       the ``pix1`` group, drives eight XOR2 inputs and loads 50.0 fF at
       the slow corner with 8.6 fF of wire, 17% of the 300 fF that the
       slow Liberty gives every output without a limit of its own. The tie
       has no timing arc, so its net carries no transition, and the design
       has no slew, capacitance or fanout violation at that corner in
       ``func``.
     - none shown
     - None needed. Eight loads equal the kit's fanout limit of 8.
     - The review's reading of the final database and the slow
       parasitics
   * - A6
     - A fix by metal alone. On copies of the routed and the finished
       databases, the output of a NAND2 was joined to the D pin of a spare
       flop in every group, and a buffer output to a second flop in each
       local group. The 78 nets touched were routed again incrementally
       with no router violation, and no cell was added, moved or changed.
       The longest new net is 73 um.
     - none shown
     - None needed. All 684 spare gate and buffer outputs are open, and the
       41 tried were reached in every group.
     - The review's metal-only trial
   * - A7
     - The connections of section 13.4 of the specification, read from the
       final netlist and database. Every spare flop takes its clock from a
       gate of its own group, its reset from the core reset (the ``reg``
       group from the ``reg_rst_n`` reset) behind the ``test_mode``
       multiplexer, ``scan_en`` through its tree and a tie on D, and its Q
       drives only the scan data pin of the next flop. Each gate takes
       ``clk`` through the five ``sg13g2_buf_2`` and the tree (``reg_clk``
       at the root of its tree for the ``reg`` group), ``scan_en`` and a tie
       on ``GATE``. All 1,360 logic inputs are tied and all 684 outputs are
       open. All 1,061 spares are ``FIRM`` and ``dont_touch`` from placement
       to the end, each in the same place. Clock tree synthesis put a
       ``sg13g2_buf_4`` beneath each of the 8 gates of the local groups, so
       their 52 flops clock through it.
     - none shown
     - None needed. Section 13.2 of the specification allows the buffer,
       which holds still with its gate. On the early layout the same
       buffers were a minor finding, because the specification then said
       that none would be needed.
     - The review's reading of the final netlist and database
   * - A8
     - Chains and clock domains. Every flop of chains 0 to 6 is clocked
       from ``clk`` and every flop of chain 7 from ``reg_clk``. The 4 flops
       of the ``reg`` group are positions 0 and 10 to 12 of chain 7. In the
       final netlist each of the 7,534 scan data pins follows the flop
       before it in the chain table, or the chain's scan input, and no chain
       ends on a spare flop.
     - none shown
     - None needed.
     - The review's reading of the final netlist
   * - A9
     - Scan paths through the spare flops in sign-off. Sign-off's timer
       holds the output of a spare gate at 0 while ``GATE`` is tied, in
       ``func`` and in ``shift``, and still with ``scan_en`` set to 1, so
       the spare flops are unclocked in every mode. The flop after each run
       of spare flops on the chains then has an unconstrained scan data
       pin, and sign-off's ``constrained`` check fails in both modes. It
       gave "33 endpoints are unconstrained" on the early layout and "61
       endpoints are unconstrained" on the current one, the first of them
       ``g_bank[0].u_bank.write_data_q[2]$_DFF_P_/SCD``. ``make
       check-spare-timing`` times these paths on the layout tool's own
       timer. On a copy of the current layout it timed all 480 path ends
       of the 120 spare flops and passed, with worst setup 21.867 ns and
       worst hold 0.247 ns at the slow corner, and 22.438 ns and 0.057 ns
       at the fast corner.
     - serious
     - Open in sign-off. Both endpoint items, and those of the early run,
       are now pending rows of the sign-off configuration
       (``signoff/pending``) with a ``tool:`` reason, so the check is
       reported open, and ``make check-spare-timing`` stands in for them.
       In a timer probe on the early layout, a ``GATE`` driven by a flop of
       its own group gave the spare flops a clock in both modes, and a
       ``GATE`` on ``scan_en`` in ``shift`` only. The first leaves the gate
       open after a scan test until a core reset. Spare flops on the free
       clock would also be timed, at the idle cost of finding F4.
     - Sign-off's ``constrained`` check, pending, and ``make
       check-spare-timing``
   * - A10
     - Places of the local groups, centre to centre. On the placed layout
       the floorplan check gives ``pix0`` 51.2 um, ``pix1`` 78.5 um,
       ``regs`` 82.6 um and ``beam`` 87.0 um from their registers, against
       100 um (51.4, 79.5, 82.1 and 87.0 um on the finished layout). The
       ``reg`` group stands 32.2 um from the east edge, and the fenced
       groups lie inside their fences. On the early layout the ``beam``
       group stood 101.1 um from its registers and missed the rule by
       1.1 um.
     - moderate
     - Closed on the current layout.
     - The spare rule of ``make check-floorplan``
   * - A11
     - Reach of the grid. The grid groups stand 300.0 um apart along x,
       with the outer rows 283.5 um above and below mid-height, and the
       edge groups 449.8 to 450.2 um apart. Of the row sites sampled every
       20 um, none of 29,555 lies beyond 300 um of a group, the farthest
       290.4 um at (2067.9, 296.7). Nor does any of the 53,379 placed cells
       of the finished layout outside the spares, the farthest 291.3 um
       away. The longest step along mid-height is 300.0 um. On the early
       layout, with rows 215 um from mid-height and no edge groups, 4,711 of
       the row sites and 2,516 of 53,506 placed cells (4.7%) lay beyond
       300 um, the farthest cell 536 um from every group.
     - moderate
     - Closed on the current layout.
     - The grid rule of ``make check-floorplan``

On the layout of R18 A9 stayed open in sign-off as a pending item, with
``make check-spare-timing`` in its place, and A10 and A11 were closed. The
clock spread missed the aim of finding F8 there. The hook-up of section 9
closes A9, and the release 2.0 layout meets the spread's aim (0.661 ns in
run R22).

9 Review of the Release 2.0 Spare Gate Hook-up
==============================================

The hook-up of finding F3 was built as planned and failed sign-off: each
spare clock gate (``sg13g2_slgcp_1``) had ``GATE`` on a tie-low cell and
``SCE`` on ``scan_en``, and ``constrained`` found 61 unconstrained scan data
pins in ``func`` and in ``shift`` (case A9). The release 2.0 candidate of
211553a listed both items as pending with a ``tool:`` reason. The reason was
wrong for ``func``: there the gate is closed by design, so the spare flops
have no clock, and the scan data pin of the flop after each run of spare
flops has no timed path. That is a fault of the hook-up, not of the timer.
The timer's behaviour in ``shift`` stands as a fact of the tool: it holds the
output of ``sg13g2_slgcp_1`` at 0 while ``GATE`` is constant 0, even with
``SCE`` set to 1, so a tied ``GATE`` leaves the flops behind the gate
unclocked in every mode.

The new hook-up drives each gate's ``GATE`` from the ``Q`` of a spare flop
that the gate itself clocks, its hold flop, whose ``D`` stays tied low
(Chaves-MPR Block Specification, section 13.4). One reviewer read the change
against the specification as built, the review of the spares and the
sign-off configuration, by reading alone, and gave the five findings below.
Each is listed with its fix and the test or run that covers it, and the
result of that test in runs R21 and R22, whose layout is the release's.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The tied enable left the spare flops unclocked in both modes, and
       ``constrained`` failed on 61 scan data pins in each.
     - serious
     - ``GATE`` from the gate's hold flop. A core reset clears it and closes
       the gate in ``func``, ``SCE`` opens the gate in ``shift``, and the
       edge after ``scan_en`` falls loads the tied ``D`` and closes it. The
       four pending rows and ``make check-spare-timing`` are removed.
       In R21 and R22 ``constrained`` passed 19 of 19 items in both modes with no
       pending row, and the scan flush of the finished netlist passed on all
       eight chains.
     - Sign-off's ``constrained`` in both modes, and ``make
       scan-flush-final``
   * - G2
     - The planted fault ``spare_enable_tied`` expected a failure of the
       removed stand-in script, and a gate whose ``SCE`` is tied low now
       times clean, since the timer clocks the group through its hold flop.
     - serious
     - The fault is caught by the scan flush of the finished netlist, on
       its chain failure line: with ``SCE`` tied the gate passes the clock
       only while its hold flop holds a 1. In R21 and R22 ``faults`` caught it by the
       line "scan_flush: chain 6 FAILED".
     - Sign-off's ``faults``
   * - G3
     - A hold flop clocked by another gate of its group could keep a gate
       open in ``func`` after a scan test, until the next core reset.
     - serious
     - The floorplan check's connection rule requires each gate's ``GATE``
       on the ``Q`` of a spare flop of its group with a tied ``D``, whose
       clock comes from that gate, through the buffer beneath it if there
       is one. The planted fault ``spare_hold_crossed`` crosses the hold
       flops of the ``pix0`` group's two gates. The rule passed on the release layout with 41 of 41 gates held by a flop of
       their own, and the planted fault failed it on ``spares:connections``
       in R21 and R22.
     - ``make check-floorplan`` and sign-off's ``faults``
   * - G4
     - In a four-state simulation ``GATE`` and the gated clock are unknown
       until the first reset, so the self-closing before any reset holds in
       silicon only.
     - moderate
     - The specification says so (section 13.4). The X-check bench applies
       both resets before it samples, and the scan flush holds ``scan_en``
       at 1 throughout. Both passed in R22.
     - ``make check-xcheck`` and ``make scan-flush-final``
   * - G5
     - The first flop of chain 7 could take the place of the ``scan_in[7]``
       port register with a clock up to 0.25 ns before the mean of the
       port registers.
     - moderate
     - None planned; the first run confirms it. In the release layout the
       stitch put the ``reg`` group at positions 81 to 84 of chain 7, and
       the chain's first flop is
       ``u_reg_port.rdata_q[26]``, at 0.489 ns against the port registers'
       mean of 0.491 ns at the slow corner without derates. The four spare
       flops stand at 0.421 ns. Sign-off's ``clocks`` check in ``shift``
       gave the widest port register 0.118 ns from the mean
       (``u_reg_port.u_ack_sync.stage2``), against 1.2 ns.
     - Sign-off's ``clocks`` in ``shift``

A metal-only use of a group with the new hook-up was tried once (``make
spare-trial``, ``tools/spare_trial.tcl``) on a copy of the finished layout
of R22: the first gate of the ``pix0`` group took its ``GATE`` from a spare
inverter of the group whose input stays tied low, the two touched nets
(100.5 um of wire) were routed again with no router violation, no cell was
added, removed, resized or moved, and the gate's 7 flops kept their clock
(2.406 ns). The trial script failed, as it should, on a copy whose inverter
output already drove a net.

10 Review of the Release 2.1 Plan
=================================

Release 2.1 is a metal-only change on the finished 2.0 layout: each plane's
bit 16 of ``LINES_OUT`` comes from a count of frames waiting for their first
pixel, built from spare cells, and ``ID`` reads revision 3 (Chaves-MPR Block
Specification, section 15). The plan was reviewed once, by reading it against
the statement of work, the 2.0 specification, interface specification,
review, RTL, layout scripts and run record, and gave the five findings below.
Their fixes were made before the change was built. Each is listed with the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The patch started from the routed database, before 2.0's timing ECO
       stage, which made two bank leaves smaller, gave bank 4's leaf a
       buffer and put the delay cell on bank 4's ``B_MEN`` on which 2.0's
       hold margin rests (+0.014 ns, +0.009 ns without it). ``frozen``
       against the finished 2.0 DEF would then find 2 cells removed and 2
       resized, or, with the stage run again, cells added and the clock
       trunks freed by its detailed route.
     - serious
     - The patch works on a copy of the finished 2.0 database, whose DEF
       digest the run record gives against R22's, and 2.0's timing ECO
       stage does not run on 2.1. Only the patch nets are routed, with every
       other net held as special wires.
     - Sign-off's ``frozen`` with ``start`` at the finished 2.0 DEF, and the
       start digest in the run record. In R24 the start DEF equalled R22's
       (a7d031b1...) and ``frozen`` passed 10 of 10 items, with 0 cells
       added, removed, resized or moved and 108 nets rerouted
   * - H2
     - The planned bench case held the old first pixel and returned
       ``tready`` at the frame start's edge, where 2.0 already keeps bit 16
       set (row V11), so it passed on 2.0 as on the fix. A whole run of the
       patched bench on 2.0 also fails first on the ``ID`` reads.
     - moderate
     - The back-pressure case sweeps the return of ``tready`` from 1 to 12
       edges after the start, and the start-edge case stays as the check of
       its row of the Chaves-MPR Interface Specification, section 8. The V7
       sequences run alone on the 2.0 RTL, and must fail there on bit 16.
     - The patched bench on 2.1, and ``make VARIANT=eco bench-v7-base``
       with its failure lines in the run record. In R24 the bench passed 16
       of 16 on 2.1, and the 2.0 RTL failed 19 reads, each on bit 16 alone
   * - H3
     - The floorplan check's spare rules, the scan flush and the project's
       equivalence proof read the placed database, which the ECO never
       changes, so on 2.1 they would pass on 2.0's hook-up or fail on the
       patched RTL. Two planted faults and the spare trial used
       ``spare_pix0_gate_0``, the natural gate for the fix.
     - serious
     - In the ECO configuration these checks read the finished 2.1
       database. The spare rules tell used spares from free ones by the
       list that the patch writes, and the planted faults and the spare
       trial take spares that the fix leaves free (the ``beam`` group's
       gates and ``spare_pix0_gate_1``).
     - The project scripts of ``make VARIANT=eco signoff``, and each planted
       fault of the ECO configuration caught there. In R24 every script
       but the equivalence proof passed on the 2.1 database (70 of 70 used
       spares told apart) and ``faults`` caught 5 of 5; the equivalence
       proof of the 2.1 netlist ended INCONCLUSIVE there and passed after
       R24 (row H5). In the release run R25 every script passed
   * - H4
     - A bit 16 of "count not 0" over a count that takes the recorded
       ``tuser`` transfer is one edge late: a read whose access edge is the
       edge after the transfer returns 0x00010001 where section 8 of the
       interface specification requires 0x00000001.
     - moderate
     - Bit 16 is the count less the recorded transfer, not 0, with the start
       taken at its own edge. A proof holds the patched unit equal at every
       output to a reference that takes each transfer at its own edge, and
       it is seen failing on a unit whose bit 16 is one edge late. The bench
       places reads at, and one edge after, a ``tuser`` transfer and a frame
       start.
     - ``make VARIANT=eco check-pixel-out`` and ``make VARIANT=eco
       pixel-out-faults``, and the bench's directed reads. Both passed in
       R24, the late copy refused with NOT-EQUIVALENT at ``lines_out[12]``
   * - H5
     - The FRAME_COUNT enable (``frame_counting``) also carries the core
       reset, and in test mode a reset released at the pin just before an
       edge advances ``FRAME_COUNT`` (row V10). Added to the count, that one
       would never be taken away, and bit 16 would read 1 until the next
       core reset.
     - moderate
     - The count's start term is the frame start alone (``frame_starting``),
       and the specification states the outcome of that case.
     - The review of the change as built (section 11, W4), and the
       whole-block equivalence of the 2.1 netlist with the patched RTL. In
       R24 sign-off's ``equiv`` and ``rtl`` passed on the 2.1 netlist. The
       project's own proof (``make VARIANT=eco equivalence``) proved the
       synthesized netlist and ended INCONCLUSIVE on the 2.1 netlist; after
       R24, with the used spare flops and gates renamed in its copy of the
       netlist, it ended EQUIVALENT on the same layout, and NOT-EQUIVALENT
       on a bad copy (``equivalence-fault``), and both again in the release
       run R25

11 Review of the Release 2.1 Change as Built
============================================

Release 2.1 replaces the bit 16 flag of each plane by a 5-bit count of
started frames whose first pixel has not left, taken from the frame start
alone, and sets ``ID`` to 0x4D505203 (Chaves-MPR Block Specification,
section 15). The change as built was reviewed against that section,
sections 8.5, 9.2 and 13, and the Chaves-MPR Interface Specification,
sections 6 to 8, by working cases through the patched RTL and through the
2.1 netlist around the patch.

The cases ran on the patched RTL (``make VARIANT=eco eco-source``) in a
directed testbench of the whole block, simulated four-state with Poppy and
the kit's cell and SRAM models. That testbench was written for the review
and is not part of the project. It checks ``LINES_OUT`` of both planes
against a reference of the function at every ``clk`` edge (243,926 checks),
and every read of ``LINES_OUT`` against the reference from before its access
edge (2,734 reads). The reference counts a frame start when the plane walker
starts a frame and takes one away at each transfer with ``tuser`` seen at the
port. Its cases are ``v7``, ``edges``, ``aimed``, ``deep``, ``test_reset``,
``no_first`` and ``scan``, and all pass. On the release 2.0 RTL the ``v7``
case fails at the edge at which the old first pixel clears the flag, so the
checks can fail. The patch gates of both planes were taken from the netlist
of the finished 2.1 layout and simulated with the kit's cell models over all
256 values of their inputs against the RTL's next state, enable and bit 16;
a copy with one multiplexer select moved fails 33 values. The connections of
the used spare flops and gates were read from the same netlist. The project
bench was not run, because eco/ carries no patched bench and the frozen
bench expects ``ID`` 0x4D505202. Synthesis, a layout, sign-off, the
equivalence check of the finished netlist, the scan flush and a gate-level
simulation of the whole 2.1 netlist were not run, and the electrical limits
of the new frame start net were not checked. No fault was shown. The cases
worked are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 30 19

   * - Id
     - Case worked through
     - Severity
     - Fix
     - Covered by
   * - W1
     - The V7 sequence: plane 0 alone at R = 16 with P = L = 1, its pixel at
       a = e = 14, r = 13, which needs beat 2,047, and ``pix0_tready``
       always high. Three volumes: the next frame starts while the old
       first pixel is still in the block (2 of 3 frames), the count reaches
       2, the old pixel's transfer takes it to 1, and bit 16 stays set until
       the new pixel leaves. ``FRAME_COUNT`` reads 3 and ``LINES_OUT``
       0x00000001 at the end.
     - none shown
     - None needed. The V7 fault of release 1.2 is fixed.
     - Directed ``v7``: 208 reads, every edge equal to the reference. The
       same case fails on the release 2.0 RTL.
   * - W2
     - A frame start at the edge of the old ``tuser`` transfer, and one to
       twelve edges before it. The stream is held with the old first pixel
       in the stream register, and ``tready`` is raised for one cycle so
       that the transfer lands exactly k edges after the start, k = 0 to
       12. At k = 0 the count keeps its value (start and transfer cancel),
       and for k > 0 it reads 2 until the transfer and 1 after it.
     - none shown
     - None needed.
     - Directed ``edges``: 14 frames, the transfer at the intended edge
       each time, 931 reads
   * - W3
     - A read of ``LINES_OUT`` whose access edge is the edge after a
       ``tuser`` transfer, and a read whose access edge is the transfer's
       own edge, where the read value of bit 16 changes. The transfer is
       placed from the request synchronizer's first stage. The first read
       returns bit 16 after the transfer, the second the value before it.
       A read whose access edge met a frame start returned the value before
       the start.
     - none shown
     - None needed. ``first_sent`` is taken from the read value exactly as
       the line count takes the recorded transfer.
     - Directed ``aimed`` (3 reads at each placement) and ``edges`` (1 read
       at a start edge)
   * - W4
     - A core reset released at the pin 0.2 ns before a ``clk`` edge in test
       mode, with two frames counted and the old first pixel held. The
       count clears with the reset and stays 0, and bit 16 reads 0. In the
       zero-delay models the ``FRAME_COUNT`` gate did not pass that edge, so
       the V10 exposure itself was not reproduced; the count does not take
       that enable in any case.
     - none shown
     - None needed. The start term is ``frame_starting`` alone.
     - Directed ``test_reset``
   * - W5
     - The most frames that can wait: one-pixel frames (pixel at r = 6,
       beat 904) behind a held ``pix0_tready``, with 20 volumes offered.
       The count and the reference reach 18 and stop there, with
       ``FRAME_COUNT`` 18, and the 18th volume stops at its window limit
       with 509 beats not taken, so no 19th volume starts. Released,
       all 20 pixels leave, the count falls to 0 and bit 16 clears.
     - none shown
     - None needed. The bound of 18 (Chaves-MPR Block Specification,
       section 15.2) holds, within the 5-bit count.
     - Directed ``deep``: 1,498 reads
   * - W6
     - Started frames that might send no first pixel (Chaves-MPR Block
       Specification, section 15.3): plane 1 disabled at a volume start,
       plane 1 with P = 0, a misplaced ``beam_first`` at beat 1,000 while
       plane 0's pixel waits for beat 2,047, a register-port reset while a
       frame waits behind a held stream, and a core reset in ``func`` with
       two frames counted. No start is counted for the disabled or
       zero-size plane, the cut volume's pixel leaves as 0 with ``tuser``,
       the port reset leaves bit 16 set until the pixel leaves, and the core
       reset clears the count. After each case the count and bit 16 are 0.
       No other case was found in the walker, writer or arbiter: a volume
       starts only after every frame is granted whole, and a started walker
       stops only at its last pixel or a core reset.
     - none shown
     - None needed.
     - Directed ``no_first``: 7 starts, 5 first pixels, 2 cleared by the
       core reset
   * - W7
     - Test mode and scan. In the 2.1 netlist the 5 count flops of each
       plane are ``spare_pixN_flop_1`` to ``_5``, scan flops on the core
       reset tree with ``SCE`` on the ``scan_en`` tree, and their ``SCD``
       and ``Q`` pins keep their 2.0 chain order. Only ``D`` moved. With
       ``scan_en`` high the gate opens on ``SCE``, so the flops shift. In
       RTL a shift and capture left the count at 22 with bit 16 set, and the
       core reset that follows cleared it. In RTL the 2.0 assertion
       ``mark_copy`` also fails during the shift, because the stream
       register and its copy load unknown FIFO entries.
     - none shown
     - None needed. The count after a scan test is arbitrary until the core
       reset, as section 15.3 of the Block Specification states.
     - Directed ``scan``; netlist read. The scan flush of the 2.1 netlist
       was not run.
   * - W8
     - The spare gates whose ``GATE`` moved, ``spare_pix0_gate_0`` and
       ``spare_pix1_gate_0``. ``GATE`` is now the patch enable
       (``eco_pixN_enable``, the XOR of the frame start and the recorded
       ``tuser`` transfer), so in ``func`` the gate opens only on that
       enable. The former hold flops ``spare_pixN_flop_0`` and the unused
       ``spare_pixN_flop_6`` stay behind the same gate with ``D`` tied low.
       They load 0 whenever the count moves and shift with their chain in
       ``shift``. The hold net now drives only the next ``SCD``, so a 1 left
       in the old hold flop by a scan test holds nothing open. The second
       gate of each group keeps its own hold flop.
     - none shown
     - None needed.
     - Netlist read; ``make check-floorplan`` on the 2.1 layout lists 70 of
       70 used spares and 39 gates held by a flop of their own
   * - W9
     - The gate-level patch against the RTL. For each plane 27 spare gates
       form the next state (an up-down counter whose bit i toggles when
       every lower bit equals the direction), the enable and the inverted
       bit 16 (``eco_pixN_waiting_n``), which replaces the 2.0 flag's gate
       at the read path's inverter. The frame start is taken from
       ``net9245`` (plane 0), the input of the inverter in front of the 2.0
       ``FRAME_COUNT`` enable's NAND; it is the inverse of the walker's
       NAND output ``_003624_``, so it is ``frame_starting`` and carries no
       reset term. The gates give the RTL's ``frames_q`` next state, enable
       and bit 16 for all 256 input values of each plane.
     - none shown
     - None needed.
     - Exhaustive simulation of the extracted patch gates with the kit's
       cell models; the equivalence check of the finished netlist was not
       run by the review
   * - W10
     - The frame start of each plane reaches its group from one grid
       buffer (``spare_grid_8_1_buf_0`` for plane 0,
       ``spare_grid_9_2_buf_1`` for plane 1) placed by the frame start's
       driver, with no buffer between it and the pixel gap, where section
       13.3 of the Block Specification plans one every 300 um. The patch
       report gives a worst slow-corner setup slack of 0.821 ns on ``clk``
       for the whole layout.
     - none shown
     - None shown. The slew and capacitance of the two nets were not read.
     - Sign-off's ``electrical`` and ``slack`` checks on the 2.1 layout,
       not run by the review
