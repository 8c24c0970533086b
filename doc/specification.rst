.. ============================================================================
.. specification.rst
.. Chaves-MPR block specification and plan
.. ============================================================================

==============================
Chaves-MPR Block Specification
==============================

1 Design
========

Chaves-MPR is the live-slice extractor of the matrix-probe ultrasound SoC. It
receives a sparse volume of 16 by 16 beams from the beamformer, keeps the
latest 16 range samples of every beam, and extracts up to two planes from it.
Plane 0 is the rotated plane and plane 1 the biplane. Every pixel is mapped
back onto the beam grid and interpolated from its eight nearest samples.

The block is one flat level, ``chaves_mpr``, in IHP SG13G2. It runs on one
core clock at 117.5 MHz, has a register port on an asynchronous 50 MHz fabric
clock, and contains eight ``RM_IHPSG13_2P_512x16_c2_bm_bist`` two-port SRAMs.
The statement of work plans about 31,000 placed cells, and the arc walkers
raise the planned size to about 48,000 synthesized cells (section 5). The
targets come from the Chaves-MPR
statement of work (Requirements), which holds wherever this document differs
from it.

Samples travel from the beam input through the window writer into the eight
SRAM banks. Pixels start in the two plane walkers and pass through the shared
inverse mapper into one request queue per plane. A request waits at the head
of its queue until the arbiter finds its neighborhood resident in the window,
and the arbiter then starts one read in every bank. The gather crossbar puts
the eight bank outputs in corner order, the trilinear interpolator forms the
pixel, and each plane leaves on its own AXI4-Stream.

The figures in this document are planned values. Measured results are kept in
``runs/``, and figures that rest on the SRAM's abstract or on a typical-only
model are marked there as estimates.

2 Ports
=======

The ports are listed below in the order of the module header. Every port of
the beam input, the pixel streams and the register port is timed on the clock
named in its row, and the edge gives the side of the die on which its pin is
placed.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 8 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - east
     - Core clock, 117.5 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - east
     - Core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - east
     - Register-port clock, 50 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     -
     - east
     - Register-port reset, active low
   * - ``beam_valid``
     - in
     - 1
     - ``clk``
     - south
     - A beat is offered
   * - ``beam_ready``
     - out
     - 1
     - ``clk``
     - south
     - The offered beat is taken in this cycle
   * - ``beam_data``
     - in
     - 32
     - ``clk``
     - south
     - Samples 2k (bits 15:0) and 2k+1 (bits 31:16) of one beam
   * - ``beam_first``
     - in
     - 1
     - ``clk``
     - south
     - First beat of a volume
   * - ``pix0_tvalid``, ``pix1_tvalid``
     - out
     - 1
     - ``clk``
     - north
     - Pixel valid
   * - ``pix0_tready``, ``pix1_tready``
     - in
     - 1
     - ``clk``
     - north
     - Compositor ready
   * - ``pix0_tdata``, ``pix1_tdata``
     - out
     - 16
     - ``clk``
     - north
     - Pixel value
   * - ``pix0_tlast``, ``pix1_tlast``
     - out
     - 1
     - ``clk``
     - north
     - Last pixel of a line
   * - ``pix0_tuser``, ``pix1_tuser``
     - out
     - 1
     - ``clk``
     - north
     - First pixel of a frame
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - east
     - Four-phase request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - east
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - east
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - east
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - east
     - Four-phase acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - east
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - east
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - east
     - Bypasses both reset synchronizers
   * - ``scan_in``
     - in
     - 8
     -
     - east
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - east
     - Scan chain outputs, tied low until the chains are stitched

The pixel outputs, ``beam_ready``, ``reg_ack`` and ``reg_rdata`` are driven
straight from flops. The beam inputs go straight into the input skid register,
and ``pix0_tready`` and ``pix1_tready`` feed only a short path into their
stream register and, in release 1.2, its line counter (section 8.5). The
protocols are specified in the Chaves-MPR Interface Specification.

3 Clocks, Resets and Modes
==========================

3.1 Clocks
----------

The two clocks are asynchronous to each other in every mode. Their periods and
uncertainties are given below.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 28 14

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Setup uncertainty (``func``, ``shift``)
     - Hold uncertainty
   * - ``clk``
     - 8.51 ns (117.5 MHz)
     - 40 ns (25 MHz)
     - 0.256 ns, 1.2 ns
     - 0.05 ns
   * - ``reg_clk``
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - 0.6 ns, 1.2 ns
     - 0.05 ns

The setup uncertainty is 3% of each period. Timing is signed off at the slow
corner (1.08 V, 125 C) with 5% on-chip variation, and hold also at the fast
corner.

3.2 Modes
---------

The two modes are selected by the test inputs as listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Operation
   * - ``func``
     - 0
     - 0
     - Functional operation, with every clock gate driven by its enable
   * - ``shift``
     - 1
     - 1
     - Scan shift, each chain clocked by its own domain's clock pin

3.3 Resets
----------

Each domain has an active-low reset that is asserted asynchronously and
released through a two-flop reset synchronizer (``mpr_reset_sync``) on its
own clock. ``test_mode`` bypasses both synchronizers, so the reset pins
control the flops directly during test. Either reset can be asserted alone,
at any time.

A reset has no minimum length. Every flop with a reset takes it
asynchronously, so a low pulse on either pin clears the state listed below
even when it spans no clock edge. In ``func`` the synchronizer then holds the
domain in reset for two more edges of its clock. With ``test_mode`` high and
``scan_en`` low, as in the capture cycles of a scan test, the core works as
in ``func`` but leaves reset as soon as ``rst_n`` rises, and ``beam_ready``
rises at the first ``clk`` edge after that.

The effect of each reset asserted alone is given below.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - Reset
     - Cleared
     - Kept
   * - ``rst_n``
     - Window writer and its beat counters, both walkers with their working
       geometry, the mapper and its high-water pairs, both queues, the
       arbiter, the read pipeline, both output FIFOs and stream registers,
       every configuration register (``RANGE_SAMPLES`` returns to 16), the
       counters and the status flags
     - The core-side read data register, which has no reset, and the
       fabric side of the register port, which only holds off its
       handshake until the core has left reset
   * - ``reg_rst_n``
     - The fabric side of the register handshake
     - The whole core, with its configuration, frames in progress and both
       streams

During a core reset ``beam_ready``, ``pix0_tvalid`` and ``pix1_tvalid`` are
low, and a register request is left unanswered until the core leaves reset.
``rst_n`` also clears a two-flop synchronizer on ``reg_clk`` in the fabric
side, which holds the handshake until the fabric side's acknowledge
synchronizer has sampled the core after the reset began, so that an
acknowledge cleared by the reset is never taken.
After the reset the writer takes and drops beats until one carries
``beam_first``, so the block realigns with a beamformer that kept streaming.
The host must program the configuration again after every core reset.

After a register-port reset alone, the fabric side waits until its
acknowledge synchronizer, cleared by the reset, has sampled the core's
acknowledge low before it takes a new request, so a stale acknowledge is
never taken for a new one. Because the core-side read data
register has no reset, a read that meets a core reset still returns a whole
word. What each port shows during and after each reset is specified in the
Chaves-MPR Interface Specification, section 7.

4 Volume, Window and Banking
============================

This section holds every rule of arithmetic that the reference model and the
RTL must share. The results are bit-exact.

4.1 Volume
----------

A volume holds R range samples of each of the 256 beams, where R is the value
of ``RANGE_SAMPLES`` (even, 16 to 4096) latched as the writer takes the
volume's first beat (Chaves-MPR Interface Specification, section 3.1). A volume
therefore has ``128*R`` beats. Beat ``n = 256*k + b`` carries range pair k,
which is samples 2k and 2k+1, of beam ``b = 16*e + a``, so azimuth a runs
fastest and elevation e slowest. How a volume starts and ends, and what a
misplaced or missing ``beam_first`` does, is specified at the beam input in the
Chaves-MPR Interface Specification, section 3.

4.2 Coordinates and Walk
------------------------

Coordinates x, y and z are 24-bit two's complement numbers with 12 fraction
bits, in units of two range samples, with the origin at the probe's apex. The
largest coordinate, just below 2048 units, is thus 4096 samples, so every
range of the largest volume can be reached. The tangent x/z selects the
azimuth beam and y/z the elevation beam.

A frame has L lines (``LINES_PER_FRAME``) of P pixels (``PIXELS_PER_LINE``),
with the pixel index i running fastest. The walkers step each line along an
arc of constant range about the apex, and the range rises from line to line,
so that the window of section 4.5 serves an ordinary sector slice without a
late pixel. The arc is produced by a second difference. For a plane through
the apex, three consecutive pixels P(i-1), P(i) and P(i+1) on a circle about
the apex, an angle a apart, satisfy::

    P(i+1) - 2*P(i) + P(i-1) = -K * P(i)        K = 2 * (1 - cos a)

so each step is the previous step less K times the new point. ``CURVATURE``
holds K, and a straight walk has K = 0.

Each walker keeps, for each of the three components, a line start LS (24
bits, 12 fraction bits), the first step of the line LD, a point PX and a step
D (36 bits each, 24 fraction bits). All sums wrap at their width. At the frame
start::

    LS = ORIGIN
    LD = PIXEL_STEP * 2^12

At pixel 0 of each line PX = LS * 2^12 and D = LD. The pixel's coordinate is
PX[35:12]. After each pixel::

    PX = PX + D
    D  = D - floor(CURVATURE * PX[35:12] / 2^20)

where the product of the unsigned ``CURVATURE`` and the signed coordinate of
the new point is exact and the division is an arithmetic shift. After each
line::

    LS = LS + LINE_STEP
    LD = LD + STEP_DELTA

``STEP_DELTA`` is a signed 24-bit value with 24 fraction bits, because the
first step of an arc grows with its range by a small fraction of a coordinate
unit per line. With ``CURVATURE`` and ``STEP_DELTA`` at 0, pixel (i, j) lies
at::

    PX(i, j) = ORIGIN + j*LINE_STEP + i*PIXEL_STEP   (mod 2^24, per component)

To walk a sector of a plane through the apex with in-plane unit vectors u
(along the first pixel of each line) and v, starting range r0, range step dr
per line and angle a per pixel, the host programs, in coordinate units::

    ORIGIN     = r0 * u                     LINE_STEP  = dr * u
    PIXEL_STEP = r0 * (cos(a)*u + sin(a)*v - u)
    STEP_DELTA = dr * (cos(a)*u + sin(a)*v - u)
    CURVATURE  = 2 * (1 - cos(a))

The fields bound the walk. ``CURVATURE`` is below 2^-8, so the angle per
pixel is at most 3.58 degrees and a 90-degree sector needs at least 27 pixels
per line (K = 0 walks a coarser line straight). Each component of
``STEP_DELTA`` must stay below 0.5 units, which bounds
``dr * 2 * sin(a / 2)``. A sector that spans the whole depth of the largest
volume, 2,048 units, therefore needs at least ``8192 * sin(a / 2)`` lines:
about 248 for the 27-pixel sector above. The
host should take a from the rounded K, because the arc then closes on the
rounded angle. The rounding of the fields and the truncation in each step
still move the pixels off the ideal arcs, and the error grows with the pixel
and line counts, because ``LINE_STEP``, rounded to 12 fraction bits, moves each
line start by up to half an LSB per component and line. The walkers use the
working copies of the geometry registers, which are loaded at a volume start
that takes a commit and cleared by a core reset. Geometry whose range falls
along the walk by more than the history of section 4.5 gives late pixels.

4.3 Inverse Mapping
-------------------

The mapper treats x, y and z as signed values and works through the steps
below for every pixel. The divisions truncate toward zero and the scalings
round toward minus infinity.

1. Depth test. ``outside_z = (z <= 0)``.

2. Tangents, defined only for z > 0. For u in {x, y}, the tangent is out of
   range when ``|u| >= 8*z``, and then ``outside_t = 1`` and q_u is not used
   (the reference model sets it to 0). Otherwise
   ``q_u = sign(u) * floor(|u| * 4096 / z)``, the quotient of the magnitudes
   truncated toward zero, with 12 fraction bits. Its magnitude is below 2^15.

3. Beam coordinates, with 8 fraction bits. ``AZ_CENTRE``, ``EL_CENTRE``,
   ``AZ_SCALE`` and ``EL_SCALE`` are unsigned 16-bit values with 8 fraction
   bits, and the scales are in beams per unit tangent::

       A  = AZ_CENTRE + ((q_x * AZ_SCALE) >>> 12)
       E  = EL_CENTRE + ((q_y * EL_SCALE) >>> 12)
       a  = A >>> 8      wa = A & 255
       e  = E >>> 8      we = E & 255

   The shift ``>>>`` is arithmetic, so it rounds toward minus infinity, and A
   and E are signed values of 21 bits (A runs from -524,288 to 589,823).

4. Range in samples, with 8 fraction bits. ``S = x*x + y*y + z*z`` is exact,
   in units of 2^-24, and needs up to 48 bits. One coordinate unit is two
   samples, so the range is ``2 * sqrt(S) / 2^12`` samples::

       T  = S >> 6
       Rq = isqrt(T)     (floor of the square root)
       r  = Rq >> 8      wr = Rq & 255

   This equals the floor of ``sqrt(S / 2^6)``. When ``T >= 2^40`` the range r
   is 4096 or more and the pixel is outside. Rq then saturates at
   ``2^20 - 1``.

5. Outside test. The pixel is outside when any of the following holds:
   ``outside_z``, ``outside_t`` for x or y, a < 0 or a > 14, e < 0 or e > 14,
   ``T >= 2^40``, or ``r > R - 2`` with R of the current volume.

An outside pixel needs no read. It leaves as 0, in order with the other
pixels, and it never changes the high-water pair of section 4.5.

4.4 Neighborhood
----------------

An inside pixel at (a, e, r) needs the eight samples of beams a and a+1 by e
and e+1 at ranges r and r+1. They lie in range pairs ``k0 = r >> 1`` and
``k1 = (r + 1) >> 1``, and the last beat of the volume that they need is::

    need = 256*k1 + 16*(e + 1) + (a + 1)     (20 bits)

The outside rules keep a+1 and e+1 at most 15 and r+1 at most R-1, so need is
at most ``128*R - 1`` and every inside pixel becomes resident by the end of
its volume.

4.5 High-Water Pair and Late Pixels
-----------------------------------

Each plane keeps a high-water pair H of 11 bits. H is 0 at the first pixel of
each frame, before that pixel is counted. For every inside pixel, in walk
order::

    H    = max(H, k1)
    late = (k0 + 5 < H)

The test uses H with the pixel's own k1 included. A late pixel needs no read
and leaves as 0. It adds one to the plane's ``LATE_COUNT`` and sets the
plane's late flag in ``STATUS``. Outside pixels leave H unchanged and are
never late.

The window thus keeps pairs H-5 to H, which are six pairs (12 samples) of
history, and H+1 and H+2 as lookahead. Eight pairs fill the eight word slots
of a bank. A pixel is never late when its r is at least ``2*(H - 5)``, so a
line at constant depth whose range dips toward its center by up to 9 samples
below the highest r of the frame so far (10 when that r is even) has no late
pixel.

Because lateness depends only on the geometry and the programmed registers,
the reference model reproduces every pixel, whatever the back-pressure.

4.6 Banking
-----------

Sample s of beam (a, e) is stored in bank ``4*e[0] + 2*a[0] + s[0]`` at
word::

    word = 64*e[3:1] + 8*a[3:1] + ((s >> 1) mod 8)

Each bank thus holds 64 beams by eight range slots. A beat of pair k and
beam (a, e) writes word ``64*e[3:1] + 8*a[3:1] + (k mod 8)`` in the two banks
``4*e[0] + 2*a[0]`` (bits 15:0) and ``4*e[0] + 2*a[0] + 1`` (bits 31:16).
Writes use port A and reads use port B.

For a neighborhood at (a, e, r), the bank with parity bits (pe, pa, pr) reads
the word of elevation ``e + (e[0] != pe)``, azimuth ``a + (a[0] != pa)`` and
sample ``r + (r[0] != pr)``. Corner (de, da, dr) of the neighborhood comes
from bank ``{e[0]^de, a[0]^da, r[0]^dr}``, so every 2x2x2 neighborhood is
exactly one word in each bank.

4.7 Writer Flow Control
-----------------------

The writer counts ``beats_accepted`` and ``beats_written`` (20 bits each) in
the current volume. A neighborhood is resident when ``need <
beats_written``.

Each plane has an anchor, which is the H of its oldest pixel that is mapped
but not yet read from the SRAMs (queued, or granted and not yet read), or its
current H when it has none. The writer takes the beat of pair
``p = beats_accepted >> 8`` only while ``p <= anchor + 2`` for every plane
with a frame in progress. An anchor may lag (a lower value only holds the
writer longer), but it must never exceed the H of an unread pixel. H never
falls in walk order, so a pixel that is not late always finds its history
unwritten, and the oldest pending pixel of the plane that holds the writer
always becomes resident. The window therefore cannot deadlock while both
streams are read.

A plane whose range leads the other plane's anchor by more than two pairs
waits for it, so the two planes must move through range together to share the
full throughput.

4.8 Interpolation
-----------------

The eight samples ``s[de][da][dr]`` (de, da, dr in {0, 1}) are sample r+dr of
beam (a+da, e+de). Each interpolation level rounds half up to 16 bits, with
all values unsigned::

    lerp(lo, hi, w) = (lo*(256 - w) + hi*w + 128) >> 8

    v[de][da] = lerp(s[de][da][0], s[de][da][1], wr)     range
    u[de]     = lerp(v[de][0], v[de][1], wa)             azimuth
    pixel     = lerp(u[0], u[1], we)                     elevation

Since ``lo*(256 - w) + hi*w`` equals ``lo*256 + (hi - lo)*w``, one signed
multiply serves each interpolation.

5 Units
=======

The units and their sizes are listed below. Each unit is a module in a file of
its own, and the SRAMs, clock gates, synchronizers and reset synchronizers sit
behind the wrappers ``mpr_sram_2p``, ``mpr_clock_gate``, ``mpr_sync2`` and
``mpr_reset_sync``. The first plan's figures are placed cells with scan flops
before the clock tree and repair. The release figures are cells of a synthesis
with every module kept at its ports (``make units``), at QUEUE_DEPTH 8 and the
slow corner, before the scan flops are swapped in (the swap changes no cell
count). Release 1.0 is commit 00e1d47, and release 1.1 recovers the cells
that did not serve the function (runs/r12_cell_kinds.rst).

.. list-table::
   :header-rows: 1
   :widths: 24 40 12 12 12

   * - Unit
     - Function
     - First plan
     - Release 1.0
     - Release 1.1
   * - ``mpr_beam_in``
     - Input skid register, framing on ``beam_first``
     - 300
     - 165
     - 165
   * - ``mpr_window_writer``
     - Bank select, write address and data, beat counters, anchor compare
     - 600
     - 440
     - 440
   * - ``mpr_sram_bank`` (8)
     - Macro wrapper, port B address register, read capture register, tie-offs
     - 1,200
     - 480
     - 480
   * - ``mpr_plane_walker`` (2)
     - Working geometry and grid registers, line starts, arc state, line and
       frame markers
     - 1,800
     - 7,020
     - 6,946
   * - ``mpr_arc_step``
     - One arc step of either walker, three 24 by 24 multiply-adds
     -
     - 10,780
     - 9,831
   * - ``mpr_issue_select``
     - Round-robin issue of the two walkers with queue credits
     -
     - 307
     - 296
   * - ``mpr_inverse_mapper``
     - Divides for x/z and y/z, ``x*x + y*y + z*z`` and its square root, grid scaling, need, outside and late tests
     - 13,000
     - 15,683
     - 15,412
   * - ``mpr_request_queue`` (2)
     - QUEUE_DEPTH and 5 landing entries, head and next-head registers
     - 4,500
     - 4,036
     - 3,241
   * - ``mpr_arbiter``
     - Residency compare, round-robin pick, bank address select, anchors
     - 1,500
     - 650
     - 655
   * - ``mpr_gather_crossbar``
     - Three butterfly levels selected by e[0], a[0] and r[0]
     - 700
     - 1,091
     - 1,091
   * - ``mpr_trilinear``
     - Four range, two azimuth and one elevation interpolations
     - 4,700
     - 5,023
     - 5,039
   * - ``mpr_pixel_out`` (2)
     - 16-entry output FIFO, grant credits, stream register
     - 1,000
     - 1,433
     - 1,222
   * - ``mpr_reg_port``, ``mpr_regs``
     - Fabric-side handshake, synchronizers, core register file
     - 1,800
     - 2,252
     - 2,251
   * - Top-level glue and synchronizers
     -
     -
     - 240
     - 45
   * - Total
     -
     - about 31,000
     - 49,600
     - 47,114

The first plan, at about 31,000 placed cells, walked straight lines. An
ordinary sector slice needs lines of constant range instead (section 4.2), and
each step of such a line takes three 24 by 24 multiply-adds. One shared arc
step serves both walkers, because the issue takes at most one pixel per cycle
in all, and it costs about 10,000 cells. The walkers' own arc state, their
grid copies and the queues' landing entries add about 5,600 more. The planned
size of the block is therefore corrected to about 48,000 synthesized cells.
The arc step's multiply-adds and the mapper's scale products are written as
digit rows and carry-save trees, which synthesis keeps as written, so that
sign-off can prove them register by register.

Release 1.1 keeps the function and takes out what did not serve it. The
queues and output FIFOs shift on every push behind one clock gate, which
drops both slot pointers, the write decode and 25 clock gates per pair. The
mapper no longer keeps a copy of the range index, the low product bits
(only their OR is read) or the top product bits (one outside flag), and no
longer zeroes the fields of an outside pixel. The arc step's carry-save trees
reduce column by column, and the low carry of the new delta and the new point
is formed once. The issue's credit counters are 4 bits, which holds the 13
credits of QUEUE_DEPTH 8. The flat synthesis of the flow gives 47,584 cells
(release 1.0: 49,757), with 7,384 registers and 124 clock gates.

Release 1.2 adds a line counter to each ``mpr_pixel_out`` and one entry to
the read multiplexer of ``mpr_regs`` (section 12). A flat synthesis of the
release 1.2 RTL with the flow's script gives 47,724 cells, about 140 more
than release 1.1, with 7,410 registers and the same 124 clock gates. The
units were not synthesized again, so the table keeps the release 1.1
figures. Release 2.0 gates the counters and adds the copy of ``tlast`` and
``tuser``, and its flat synthesis gives 47,620 cells with 7,414 registers and
126 clock gates.

The mapper's tangent divider (``mpr_tangent_divider``) and square root
(``mpr_range_sqrt``) are counted in its figure. A queue entry holds a, e, the
low four bits of r (all that the bank addresses need), the three weights,
need, H, the no-read bit and the three markers, 71 bits in all. The head
register holds the whole entry. The next-head register and the array hold 59
bits of it and leave out need[7:0], need[10:8] and need[19], which are
rebuilt on the way into the head as a + 1, e + 1, bits 3:1 of r[3:0] + 1 and
0. That is exact for every pixel that reads, since a and e are then at most
14 and r at most 4094 (section 4.4). For a pixel that needs no read, the
indices, weights and need are undefined and never used. QUEUE_DEPTH sets the
queues' size. It was 12 for the first synthesis and is 8, the lowest value
accepted, because each step of the depth moves about 270 cells and 8 came
nearest to the first plan. Section 6 shows that any value from 8 to 15 keeps
the throughput, so the depth sets only how long a plane can wait for
residency or for its stream while its walker runs ahead.

6 Pipeline, Latency and Throughput
==================================

6.1 Grant
---------

The grant decision takes one cycle. Each queue presents a head register and a
next-head register, so a pop needs no queue read in the grant cycle. A plane
is grantable when its head is valid, the head needs no read (outside or late)
or is resident, and its output FIFO has a free slot for every pixel in
flight (credits = 16 - occupancy - pixels in flight). When both planes are
grantable the arbiter alternates between them, and it makes at most one grant
per cycle. The residency compare, the round-robin pick, the pop and the
selection of the eight bank addresses form a single-cycle loop that ends at
the bank address registers, about 950 um away beside the banks.

6.2 Read Pipeline
-----------------

The read pipeline is planned as listed below, counting clock edges after the
grant cycle. The grant-to-pixel latency is 10 cycles without back-pressure,
against a limit of 13 that the compositor relies on to align the two planes'
lines.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage
   * - 1
     - Bank address registers loaded beside each bank, which ends the grant
       loop
   * - 2
     - SRAM port B read
   * - 3
     - Read capture registers beside each bank, with nothing between
       ``B_DOUT`` and their D pins
   * - 4
     - Crossbar input registers at the channel center
   * - 5
     - Corner order
   * - 6, 7, 8
     - Range, azimuth and elevation interpolation
   * - 9
     - Output FIFO write
   * - 10
     - Stream register, ``tvalid``

The three spare cycles below the limit are kept for a register stage that
the layout may need on the long paths between the banks and the channel
center.

6.3 Issue and Credits
---------------------

Each walker holds its current pixel and the full-precision next point, so an
issue moves it to the next pixel at once. The arc step that finds the point
after that runs in the following cycle in ``mpr_arc_step``, which both walkers
share because the issue takes at most one pixel per cycle in all. Its select
comes from the walkers' pending-step flops, never from the issue decision, so
its one-cycle loop runs from a next-point flop through a 2:1 multiplexer and
the multiply-add back to that flop. A walker issued again while its step is
pending takes the step's result as its next pixel. The curvature of a step is
captured when the step is issued.

The walkers issue into the shared mapper, one pixel per cycle at most,
alternating among the planes that have a frame in progress, pixels left and a
credit. A plane's credits are its free queue slots less its pixels already in
the mapper, so the mapper never stalls and a stalled plane never blocks the
other plane's pixels.

The credit loop runs from the issue through the mapper, the queue, the head
register and the grant, to the credit's return at the walker. It must be at
most 16 cycles, which leaves the mapper at most 11 cycles and the issue,
queue write, head load, grant and credit return at most 5. The block's loop
is 13 cycles: the issue register, 10 mapper stages, the queue's head
register and the grant cycle, whose pop returns the credit at the next edge.

Each queue holds QUEUE_DEPTH entries and 5 landing entries, and a plane
starts with as many credits as its queue has entries. The landing entries
take the pixels that are still in the mapper, so that the credits cover the
whole 13-cycle loop at the lowest accepted depth of 8. The count is derived
from the loop (``LANDING = CREDIT_LOOP - 8`` in ``chaves_mpr``), and a change
of the loop must change it too. The ``lone_rate`` run measures a lone plane
at depth 8.

6.4 Throughput
--------------

Let D be QUEUE_DEPTH, E = D + 5 the entries of a queue and T the credit loop
in cycles. A plane holds at most E credits, and a credit returns no sooner
than T cycles after it is taken, so a plane whose pixels are resident and
whose stream is ready issues and is granted::

    rate(one plane alone) = min(1, E / T)   pixels per cycle

With D from 8 to 15, E is 13 to 20 and T is 13, so a plane alone reaches one
pixel per cycle at every accepted depth. When both planes request, the issue
and the grant each alternate between them, so each plane is offered one slot
every two cycles and fills it. The arbiter then grants in every cycle, and the
block delivers one pixel per cycle in total. When one plane waits for
residency or for its stream, the other takes every slot, so two planes with
different pixel counts per range pair also share one pixel per cycle.
QUEUE_DEPTH thus sets only how long a plane can wait while its walker runs
ahead.

An output FIFO slot is held from the grant until the stream register takes
the pixel, about 11 cycles with the stream ready. That is fewer than the 16
slots, so the FIFO never limits a plane whose stream is ready, even at one
pixel per cycle.

7 Register Port
===============

The register port carries the geometry, the enables and the status between
the fabric and the core. The fabric side (``mpr_reg_port``, on ``reg_clk``)
registers each request and raises a request level, which the core side
(``mpr_regs``, on ``clk``) synchronizes with two flops. The core performs the
access on the rising edge of the synchronized level, loads its read data
register and raises an acknowledge level. The fabric side synchronizes that
level, captures the read data into ``reg_rdata`` and raises ``reg_ack``.
Address, direction and data cross as held values, qualified by the
synchronized request, and the read data crosses the same way, qualified by
the synchronized acknowledge. No data bit passes through a synchronizer.

The register map has a global block (identification, plane enables and
commits, status, R, grid centers and scales) and one block for each plane
(origin and steps in x, y and z, pixels per line, lines per frame, late
counter, frame counter and, from release 1.2, the count of lines that have
left the stream). The handshake timing, the map and the order of
requests that meet are specified in the Chaves-MPR Interface Specification,
sections 5, 6 and 8.

8 Floorplan
===========

8.1 Outline
-----------

The die is 4:1, with its long edges south and north between the detector and
the display compositor. Its area is set for a starting utilization of 52% of
the core, which lies a 10 um margin inside the die in whole sites (0.48 um)
and rows (3.78 um)::

    core area = (A_cells + 707,853 um2) / 0.52
    (4 * height - 20.16) * (height - 22.68) = core area
    width     = 4 * height

A_cells is the synthesized cell area with scan flops, as the floorplan
prints it, and 707,853 um2 is the area of the eight macros at 402.61 by
219.77 um each. The height is rounded to whole rows and the width to whole
sites, to the pair whose starting utilization lies nearest 52%. The outline is
derived again whenever the cell area falls, and the table below gives both
releases.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.0
     - Release 1.1
   * - A_cells
     - 904,105 um2
     - 859,706 um2
   * - Die
     - 3,565.92 by 892.08 um
     - 3,522.72 by 880.74 um
   * - Die area
     - 3,181,086 um2
     - 3,102,600 um2
   * - Core
     - 3,545.76 by 869.40 um, 230 rows
     - 3,502.56 by 858.06 um, 227 rows
   * - Starting utilization
     - 52.29%
     - 52.16%

Release 2.0 keeps the release 1.1 die, because chip integration takes it as
a drop-in. Its synthesized cells with scan flops give a starting utilization
of 52.36%, inside the band of 52% plus or minus 1%, and 52.93% with the
spare cells of section 13, which are bounded apart (at most 0.6% of the
core; they take 0.568%).

The release 1.0 die was derived for the arc walkers' first netlist (894,105
um2) and held while its multipliers were written as digit rows. The die is
the hand-off outline, and chip integration plans the block and its pins
around it. The floorplan places the block in this fixed outline and prints
the starting utilization. Each signal pin is fixed at the edge, layer and
position that the pin table (``constraints/pins.csv``) gives, and the
floorplan check holds the outline and every pin to it. The SRAM block stands
at the west end in both outlines, so the north and south pins in its gaps
keep their places, and the east pins of release 1.1 lie 5.88 um (14 Metal3
tracks) lower, about the new mid-height.

8.2 Macros and Regions
----------------------

The eight SRAMs have all their pins on one long edge. They form a block at the
west end of the die, in two rows of four that face each other across a channel
about 180 um high. The lower row is mirrored so that its pins face north, and
the upper row keeps its pins facing south. Each row has a gap of about 120 um
between its second and third macro. The sizes that follow from this are given
below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Derivation
     - Size
   * - SRAM block width, before spacing between neighbors
     - 4 x 402.61 + 120 um
     - 1,730 um
   * - SRAM block height
     - 2 x 219.77 + 180 um
     - 620 um
   * - Gap area, each row
     - 120 x 219.77 um
     - 26,372 um2
   * - Channel center to the farthest bank pin
     - 865 + 90 um
     - about 950 um

The regions hold the logic as follows.

- The beam pins sit on the south edge below the lower gap, and the lower gap
  holds only the input skid register. Two entries of 33 bits with their valid
  bits make at most 68 scan flops, about 4,300 um2 or 16% of the gap.
- The pixel pins sit on the north edge above the upper gap, and the upper gap
  holds only the two stream registers (19 flops each) with their ``tready``
  logic, about 2,400 um2 or 9% of the gap. From release 2.0 the fence also
  holds each plane's line counter (section 8.5) with its clock gate, the copy
  of ``tlast`` and ``tuser`` and the logic that feeds only them, and the two
  local spare groups of the stream registers (section 13). The counters' 32
  flops take 2,032 um2 as scan flops, 8% of the gap, before their next-state
  logic, and the two spare groups 3,415 um2, 13%.
- Each bank's address and capture registers sit in the channel beside its own
  pins. The arbiter, crossbar, interpolator, output FIFOs and the writer's
  counters sit at the channel center.
- East of the SRAM block lie the queues at the channel mouth, then the mapper,
  the walkers, the register file and the register-port logic at the east edge
  with the clock, reset and test pins.

The output FIFOs cannot sit in the upper gap. They hold 2 x 16 x 18 = 576 scan
flops of 63.50 um2 (``sg13g2_sdfrbpq_1``), which is 36,578 um2 or 1.39 times
the gap before their read multiplexers, clock gates and stream registers. With
those they need about 48,600 um2, 1.84 times the gap.

8.3 Timing Margins
------------------

The margins at the SRAMs and at the ports follow from the period, the
setup uncertainty and the budgets of the neighbors, as given below.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - Path
     - Derivation
     - Left in the block
   * - SRAM read, ``B_DOUT`` to capture register
     - 8.51 - 6.5 x 1.05 (clock to output, derated) - 0.256 - 0.33 (setup)
     - about 1.1 ns for wire and skew
   * - Beam input, pin to register
     - 8.51 - 3.8 - 0.256
     - 4.45 ns
   * - Pixel output, register to pin
     - 8.51 - 3.4 - 0.256
     - 4.85 ns
   * - ``pix0_tready``, ``pix1_tready``, pin to register
     - 8.51 - 3.4 - 0.256
     - 4.85 ns
   * - Register port, each way
     - 20 - 11 - 0.6
     - 8.4 ns
   * - Any port in ``shift``, each way
     - 40 - 16 - 1.2
     - 22.8 ns

The macro's clock-to-output at the slow corner is about 6.5 ns, and 0.33 ns is
the capture flop's setup there (0.31 to 0.34 ns). Each capture register must
therefore stand within about 100 um of its bank's pins, with nothing between
``B_DOUT`` and its D pin, and be clocked no earlier than its bank. The beam
inputs and pixel outputs are registered next to their pins, because the logic
behind them lies hundreds of micrometers away.

8.4 Layers and Power Grid
-------------------------

Signals use Metal1 to Metal5 and may cross the macros on Metal5. The grid has
Metal1 rails along the rows, horizontal Metal5 straps that also cross the
macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), and vertical
TopMetal1 straps. TopMetal2 belongs to the chip. The block's supply pins are
its TopMetal1 straps, and the chip feeds them where its TopMetal2 straps cross
them, at the pitch that the Chaves-MPR Integration Notes state.

8.5 Line Counters
-----------------

The line counters of release 1.2 (section 12) are enabled by the transfers
of their stream, so each count's enable comes from its port's ``tready`` and
arrives at the pixel gap. The count is read through the read multiplexer of
the register file, which sits by the east edge, about 2.5 mm away along the
die (the pixel pins lie between x = 835 and 955 um on a die 3,522.72 um
wide). Either the count bits
or the enables must therefore cross the block.

The counters sit beside each plane's stream register, inside the pixel-gap
fence, which the floorplan extends by the counter flops, the flops that
record a transfer and a frame start for them, their clock gate and every gate
whose loads are all among them. ``tready`` reaches the FIFO control, as in
release 1.1, and one flop beside it, ``transfer_q``, through an AND with
``tvalid``. ``transfer_q`` records a transfer at the edge where it happens,
and ``sent_q`` copies the ``tlast`` and ``tuser`` bits of the stream register
at every edge, so it holds those of the recorded transfer. The counter's
clock gate opens on a recorded transfer with ``tlast`` or ``tuser``, one edge
after the transfer, and the value that the read multiplexer takes adds the
recorded transfer to the count and the flag, so that every read sees what
release 1.2 gives at each edge (section 9.2). The stream register's ``tlast``
and ``tuser`` bits are read from a copy of two flops loaded with the stream
register, so the stream register's own outputs drive only their port buffers,
as in release 1.1, and the counter adds no load to the stream outputs.
The credit register of each plane, which loads the FIFO's load term, stands
in the fence too, and its output crosses the block to the arbiter from the
register; left free in a trial layout of release 2.0 it stood by the arbiter,
and the load term carried 0.14 pF of wire on the ``tready`` path. The
shortest path from ``tready``, through one AND gate into ``transfer_q``,
takes a delay cell on the flop's own ``D`` pin before hold repair, so that
the repair does not delay the port's net, which every ``tready`` path shares.
``tready``'s input budget is 3.4 ns of the 8.51 ns period, which leaves about
5.1 ns, and 4.85 ns after the setup uncertainty of 0.256 ns (section 8.3),
less the setup of the flops that it reaches. The 13 bits of each plane cross the block to the
read multiplexer on a path from register to register, which has the whole
period less uncertainty and setup. The read data register loads only at the
access edge that the synchronized request gives, and the fabric side takes
its value tens of ns later, but the path is timed as a single-cycle path and
nothing relies on the extra time.

Had the enables crossed instead, the path from the ``tready`` pin would carry
the 2.5 mm wire. Its buffered delay at the slow corner would take a large
share of the remaining 4.85 ns, which is why the counters stay at the gap.
The measured slack of these paths is given in the run record of release 1.2.

Bit 16 of each count comes from a frame count beside the line counter, 5
flops per plane from release 2.1 (section 15). The count takes the plane's
frame start alone, ``frame_starting``, which also advances ``FRAME_COUNT``.
It does not take the enable of ``FRAME_COUNT``, which the register file
forms from the frame start and the core reset, and which set the single flag
of releases 1.2 and 2.0. The core reset clears the count, so bit 16 reads 0
after a reset. One net per plane carries the frame start across the block,
from the register-file side to the pixel gap. It is a register-to-register
path that ends at the enable of the frame count's clock gate, so it is timed
to the gate's clock pin, ahead of the gated flops (section 9.2).

9 Clocks, Power and Test Structures
===================================

9.1 Clock Trees
---------------

``clk`` enters at the middle of the east edge and runs on a trunk along the
die's mid-height to the SRAM block. Leaves drive at most 8 sinks, the kit's
fanout limit, and aim at 150 ps of slew at the slow corner, about 97 ps at the
typical corner, which leaves room for the routed wires under sign-off's
150 ps limit. The tree takes ``sg13g2_buf_4`` and larger cells only, because
weaker cells closed leaves early and padded the branches (run record R12).
Each bank's two clock pins sit on the same branch as its capture and address
registers. ``reg_clk`` drives a small local tree at the east edge.

The ``clk`` tree is balanced at the clock gates' inputs, the macro clock pins
and the few ungated registers. Every register behind a clock gate, 98% of
them, sees the edge one gate delay later, so arrivals spread over 0.70 ns at
the slow corner in release 1.1, from a macro clock pin to the bank register
behind the deepest gated branch. The spread is intended. Release 2.0 aims at
0.702 ns or less, and two causes had taken its first layouts past it: a
bank's write clock gate and some of its registers placed in the rows beyond
the far edge of their macro, 250 um from the bank's leaf, and bank leaves
that the tree builder left up to 0.14 ns apart, so that the earliest macro
of one bank stood against the latest branch of another. The flow now takes
every register that drives a macro input, and each bank clock gate, to the
macro's pin side after global placement and holds them there through the
annealing of the placement. It balances the bank leaves at the tree stage
and again on global routes, with buffers at their inputs and one size of
leaf buffer, and once more in the timing ECO stage on sign-off's extraction
of the routed layout, since the estimates of the earlier stages left the
routed macro clock pins up to 0.075 ns apart. A later macro clock takes hold
margin from the macro's inputs that come from outside its bank, so the ECO
stage routes and extracts the change and then repairs hold wherever it
fails (run record of release 2.0). Each bank's macro clock pins share a
leaf with the bank's clock gates, so the macro takes the edge before the
registers that launch its inputs and capture its read data. The lead adds
hold margin at the macro inputs, whose hold times reach 0.74 ns at the slow
corner and 0.34 ns at the fast corner, and the later capture clock adds setup
margin on the read path, which is the bank's longest. The table below gives
the worst path of each kind and the clock arrivals at its two ends, from
``make check-clock-tree`` on the layout of run R13, in ns, with the
constraints without derates.

.. list-table::
   :header-rows: 1

   * - Corner
     - Read path slack
     - Macro clock
     - Capture clock
     - Gain
     - Hold slack into macro
     - Launch clock
     - Macro clock
     - Lead
   * - Slow
     - 2.028
     - 1.811
     - 2.304
     - 0.493
     - 0.189
     - 1.948
     - 1.745
     - 0.203
   * - Typical
     - 4.555
     - 1.130
     - 1.435
     - 0.305
     - 0.105
     - 1.226
     - 1.129
     - 0.097
   * - Fast
     - 5.989
     - 0.741
     - 0.942
     - 0.201
     - 0.058
     - 0.806
     - 0.741
     - 0.065

From release 2.0 a short chain of buffers between the ``clk`` pin and the
tree holds the insertion delay at the pixel port registers to that of
release 1.1. Chip integration balances its clock against the block's
insertion delay, so a new tree that came out shorter would move every port
arc of the abstract. The flow adds buffers until the mean clock arrival at
the registers of the pixel ports reaches release 1.1's at the tree stage
(2.447 ns at the slow corner with the constraints' derates).

The lead covers only part of the macro hold times at the fast corner, so
about 250 macro inputs carry a hold buffer (run record R12). Balancing the
macro pins with their registers would take the lead away and cost more hold
buffers, and the read path would lose the gain. Chip integration sees only
the port registers, whose skew is bounded by the port checks (section 8.3),
and the insertion delay given in the integration notes.

9.2 Clock Gating
----------------

Every pipeline stage, queue entry, FIFO entry and configuration register is
behind a clock gate (``mpr_clock_gate`` around ``sg13g2_slgcp_1``) that its
valid or write enable opens, with ``scan_en`` on the gate's test enable. At
least 90% of all flops must be behind a clock gate. The operands of the
multipliers and dividers come from gated registers, so they hold still while
idle, and each SRAM is enabled only for an access.

From release 2.0 the 12 count bits of each plane's line counter sit behind a
clock gate of their own. The counter then loads a new value whenever its
clock runs, so its next-state logic needs no hold term. In the 2.0 candidate
of 211553a the gate's enable came from ``tready``, and a clock gate's enable
is checked at the gate, ahead of the gated flops, so the enable path took the
branch's insertion delay and the ``pix0_tready`` setup arc of the views grew
by 0.82 ns against release 1.1 (run record of release 2.0). Release 2.0 takes
``tready`` into one flop, ``transfer_q``, which records the transfer, and the
gate opens on a recorded transfer with ``tlast`` or ``tuser``, one edge later,
from flops alone. The count and the bit 16 flag thus take each transfer one
edge late, and the value that the register port reads is formed from them
and the recorded transfer: the count's next value while a counting transfer
is recorded, and, in release 2.0, the flag cleared while a ``tuser`` transfer
is recorded without a frame start in the same cycle. Every read of release
2.0 therefore returns release 1.2's value at its access edge. ``make
check-pixel-out`` proves with eqcheck that the release 2.0 ``mpr_pixel_out``
gives release 1.2's value on every output at every edge from a core reset
on, with ``scan_en`` at 0, for either plane, and the testbench and the model
agree. Each gate drives 12 flops, so the clock tree puts a buffer beneath
it. In release 2.0 the bit 16 flag, ``transfer_q``, the frame start record
``start_q`` and the two ``sent_q`` flops of each plane are on the free
clock: five single flops, each of which would need a gate of its own that
would toggle its clock pin on every edge. In release 1.2 the 26 counter flops
had no clock gate (run record of release 1.2).

From release 2.1 the 5 flops of each plane's frame count (section 15) sit
behind a clock gate of their own. It opens on a frame start or on a recorded
``tuser`` transfer, but not on both in one cycle, because the two together
leave the count unchanged. The count thus loads a new value whenever its
clock runs, one more on a start and one less on a recorded transfer.
``transfer_q`` and the two ``sent_q`` flops stay on the free clock. The
flag and ``start_q`` of release 2.0 are left in the layout with no load.
Bit 16 of release 2.1 differs from release 1.2's by design (Chaves-MPR
Interface Specification, section 8), so the proof of ``make
check-pixel-out`` holds for release 2.0 only.

The spare flops of section 13 sit behind spare clock gates, each held closed
in ``func`` by its hold flop (section 13.4). They count as gated flops, and
``make check-gating`` says how many of the gated flops are spares.

9.3 Power Loads
---------------

Power is taken at the typical corner from the activity of three testbench
runs, for the standard cells and the SRAMs apart. The loads and their limits
are given below, each as a share of the full load. Each ratio must be within
its limit both with and without the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 22 14 46 18

   * - Load
     - Run
     - Stimulus
     - Limit
   * - Full two-plane
     - ``workload``
     - Both planes on, a beat offered every cycle, both streams always
       ready, one pixel per cycle in total
     - reference
   * - One plane at half rate
     - ``one_plane``
     - Plane 0 on, plane 1 off, ``pix0_tready`` every other cycle, a beat
       offered every cycle
     - at most 60%
   * - Idle
     - ``idle``
     - Clocks running, no beats, both planes off, as between volumes
     - at most 15%

The ``idle`` and ``one_plane`` runs are each shorter than 50,000 cycles.

Power is computed on the routed netlist written from the final layout, with
the wires extracted by the kit's nominal rules, which sign-off reads, and
with the kit's Liberty files at the typical corner (1.20 V,
25 C). The activity comes from a simulation of that netlist without cell
delays over each load's window (Project Checks, section 3.2). Glitch power is
therefore not counted. The standard-cell part is the power tool's total less
the power that it assigns to the macros.

The SRAM part comes from the macro's typical Liberty file. It gives one energy
for each rising clock edge by the state of ``MEN``, ``WEN`` and ``REN``
(23.47 pJ for a write, 19.57 pJ for a read), one energy for each toggle of an
address, data, mask or enable pin, and a leakage of 159.45 nW. Each energy is
a single value that does not depend on slew or load. The kit provides this
file at the slow and fast corners too, so the figure does not rest on a
typical-only model. The simulation counts the clock edges of each macro port
by state, and every pin toggle, and the energy of these counts over the window
gives the power. The switching power of the read data nets is added from the
power tool.

The power tool's own figure for the macros is not used. It weighs each Liberty
condition by the duties of its pins as if they were independent, whereas
``MEN`` is tied to ``WEN`` on the write port and to ``REN`` on the read port.
For the full load it gives 13.73 mW of internal power, against 18.07 mW from
the counted accesses.

The results of run R13 (release 1.1) are given below. ``make check-power``
prints them, and it fails when a ratio is over its limit or when a part
cannot be measured.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Load
     - Standard cells
     - SRAMs
     - Total
     - Share without SRAMs
     - Share with SRAMs
     - Limit
   * - Full two-plane
     - 33.074 mW
     - 18.096 mW
     - 51.169 mW
     - reference
     - reference
     - reference
   * - One plane at half rate
     - 13.983 mW
     - 10.409 mW
     - 24.392 mW
     - 42.3%
     - 47.7%
     - 60%
   * - Idle
     - 2.533 mW
     - 0.001 mW
     - 2.535 mW
     - 7.7%
     - 5.0%
     - 15%

The results of run R22 (release 2.0) are given below.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Load
     - Standard cells
     - SRAMs
     - Total
     - Share without SRAMs
     - Share with SRAMs
     - Limit
   * - Full two-plane
     - 34.315 mW
     - 18.096 mW
     - 52.411 mW
     - reference
     - reference
     - reference
   * - One plane at half rate
     - 14.905 mW
     - 10.409 mW
     - 25.314 mW
     - 43.4%
     - 48.3%
     - 60%
   * - Idle
     - 3.209 mW
     - 0.001 mW
     - 3.210 mW
     - 9.4%
     - 6.1%
     - 15%

Release 2.0 draws 1.05 mW more at full load and 0.52 mW more idle in its
standard cells than release 1.2 (33.262 and 2.686 mW). Of the idle figure
the power check books 0.070 mW to the spare cells (section 13.5). The rest
was not broken down; the new clock tree (1,489 buffers, against 1,409), the
buffers at the ``clk`` pin and the five flops of each plane's line counter
on the free clock run in every load. The release 2.0 candidate of run R18
drew 34.243, 14.939 and 3.194 mW.

Release 1.0 (run R10) drew 34.434 mW in its standard cells at full load,
14.575 mW for one plane and 3.780 mW idle. Release 1.1 draws 1.36 mW less at
full load, although its shifting queues and FIFOs clock every entry on each
push. The power was not broken down by kind of cell, so the parts of the
change are not known.

9.4 Scan
--------

The design is full scan with the kit's scan flops. The flops are swapped after
the floorplan and stitched by location after the first global placement into
eight chains. Chains 0 to 6 (``scan_in[6:0]``, ``scan_out[6:0]``) are on
``clk`` and chain 7 is on ``reg_clk``. No chain crosses a clock domain, and
none ends on the first stage of a synchronizer. In ``shift`` both clocks run
at 25 MHz.

9.5 Targets Checked by the Project
----------------------------------

Some requirements of the statement of work are not measured directly by the
sign-off command. They are held by the project's own scripts, listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Target
     - Limit
     - Script
   * - Idle power over full power, typical corner
     - at most 15%
     - ``checks/power.py`` (``make check-power``)
   * - One-plane power over full power, typical corner
     - at most 60%
     - ``checks/power.py`` (``make check-power``)
   * - Flops behind a clock gate
     - at least 90%
     - ``checks/gating.py`` (``make check-gating``)
   * - Static IR drop per rail, fed at the chip's feed points
     - at most 3%
     - sign-off ``ir`` check, fed at the crossings of the chip's TopMetal2
       straps that the Chaves-MPR Integration Notes, section 3, state
       (``signoff/chaves_mpr.feeds.toml``)
   * - Grid current density
     - the technology LEF's DC current limits
     - ``checks/grid_current.py`` (``make check-grid-current``)
   * - Scan shift through every chain
     - every chain shifts
     - ``tests/scan/scan_flush_tb.sv`` (``make scan-flush``)
   * - No control output unknown after reset, four-state simulation
     - none unknown
     - ``checks/xcheck_tb.sv`` (``make check-xcheck``)
   * - Utilization, keep-outs, pin sides, macro orientation, chains, routing
       layers, spare cells
     - sections 8, 9.4 and 13
     - ``flow/check_floorplan.tcl`` (``make check-floorplan``)
   * - Abstract pins and size against the pin table and outline
     - section 8.1
     - ``checks/lef_pins.py`` (``make check-pins``)
   * - Every output of ``mpr_pixel_out`` against release 1.2's, in
       ``func``, from a core reset on
     - equal at every edge
     - ``tools/pixel_out_equivalence.sh`` (``make check-pixel-out``)

10 Verification
===============

The Python reference model (``model/mpr_model.py``) computes every pixel
bit-exactly from the register writes and the beat stream, following section 4.
Pixel values do not depend on timing, so the model needs no timing of its own.
``model/gen_cases.py`` writes the stimulus and the expected outputs into
``tests/cases/``.

The self-checking testbench (``tb/chaves_mpr_tb.sv``) is written from this
specification by an engineer other than the RTL's author. It drives both
clocks, both resets, the register port, the beat stream and the two ``tready``
patterns, and it compares every pixel, ``tlast`` and ``tuser`` with the model.
It also checks the AXI4-Stream rules (``tvalid`` held and data stable until
``tready``, and ``tvalid`` raised without waiting for ``tready``), the
ports' states in reset, and the ``clk`` edge after the rise of ``rst_n`` at
which ``beam_ready`` rises (the third in ``func``, the first in test mode).
Its twelve runs must take less than 40 s together, and they are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - Stimulus
     - Review finding
   * - ``workload``
     - Full two-plane load over two frames or more, where pixels and not
       beats limit the rate
     - O2
   * - ``idle``
     - Clocks running, no beats, both planes off
     -
   * - ``one_plane``
     - Plane 0 alone with ``pix0_tready`` every other cycle
     -
   * - ``backpressure``
     - Random ``tready`` on both streams and random gaps in ``beam_valid``
     - O1, L2
   * - ``window``
     - Constant-depth lines whose range dips toward the center, once within
       the history and once beyond it, with outside pixels of every kind,
       pixels past 4096 samples among them, under random back-pressure
     - O1, L1
   * - ``planes``
     - Planes at different starting depths with 128 and 256 pixels per line,
       one stream held off for several thousand cycles in mid-frame, then
       two volumes with the planes two range pairs apart while the near
       plane's lines dip back to its oldest history pair
     - O2, L2
   * - ``core_reset``
     - ``rst_n`` pulsed in mid-volume while beats keep coming, an access in
       the first cycle after it ends, every register read back, a misplaced
       ``beam_first`` right after a beat that pixels need, and a missing one.
       Then ``rst_n`` low for 1 ns, spanning no ``clk`` edge, while both
       planes stream at one pixel per cycle, once in ``func`` and once with
       ``test_mode`` high, each followed by a volume compared in full
     - L3, S2, T2
   * - ``port_reset``
     - ``reg_rst_n`` pulsed during a request, while frames stream and four
       more times at different ``clk`` phases, with an access in the first
       ``reg_clk`` cycle after each
     - L3
   * - ``commit``
     - Geometry rewritten and committed during a frame, a zero-size plane
       beside a normal one, a torn geometry write, every disarming write,
       and two planes on different grids
     - L4, S6
   * - ``lone_rate``
     - Plane 0 alone with its data resident and its stream ready, two planes
       with unequal pixels per range pair, and the last read of a volume at
       R = 18
     - O2, S3, S5
   * - ``deep``
     - R of 1024 with wide lines reaching about 1000 samples, then R of 4096
       with arcs and an axis line from 2100 to 4000 samples
     - L1, S4
   * - ``slice``
     - A sector of tangents -0.5 to +0.5 from 400 to 447 samples on both
       planes, walked as arcs with no late pixel and as straight lines with
       85% late
     - S1

The runs print the figures below. ``bench_pixels_per_kilocycle`` is also a
goal of the sign-off limits.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Figure
     - Run
     - Requirement
   * - ``FIGURE pixels_per_kilocycle N``
     - ``workload``
     - at least 995 pixels on both streams per 1,000 cycles while both
       planes are inside a frame
   * - ``FIGURE lone_plane_pixels_per_cycle_x1000 N``
     - ``lone_rate``
     - at least 995
   * - ``FIGURE unequal_pixels_per_kilocycle N``
     - ``lone_rate``
     - at least 995 pixels per 1,000 cycles while both planes are inside a
       frame
   * - ``FIGURE residency_to_pixel_cycles N``
     - ``lone_rate``
     - recorded

The RTL carries assertions, kept through every run, that no SRAM word is
written and read in the same cycle, that a grant reaches its output FIFO
write exactly 8 edges after its bank address register, and that no queue or
output FIFO overflows. The grant assertion is checked from the seventh
``clk`` edge after the last core reset, because a reset pulse clears the grant
pipeline. The edges are counted by a counter of the assertion's own, cleared
asynchronously by the core reset, so a pulse that spans no edge, which test
mode passes straight to the core, is seen too, and the assertions stay on
through every reset.

The release 1.2 testbench is the frozen one with its patch (section 12). It
reads its cases from the folder that the plusarg ``+cases`` names, the
patched copy of the cases, and it keeps its own count of each plane's lines
from the transfers at the stream ports. Reads of ``LINES_OUT`` are checked
against that count, with any value that the count held while the read was in
flight accepted. Bit 16 is checked against the case, since a frame start
cannot be seen at the ports. The reads sit in the existing runs, which stay
twelve, and no pixel file changes. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - ``LINES_OUT`` and ``ID`` checks of release 1.2
   * - ``planes``
     - Plane 0 held in mid-frame while plane 1 waits for residency with bit
       16 set. Plane 0's last pixel held by ``tready`` while the next volume
       starts (bit 16 set, count L - 1), released (count L), a wait of 5,000
       cycles with nothing on either stream, and the first transfer of the
       new frame (bit 16 clear, count 0).
   * - ``backpressure``
     - Halfway through both frames under random ``tready``
   * - ``core_reset``
     - Both planes read 0 after the reset in mid-frame
   * - ``lone_rate``
     - A frame of one pixel, with ``tuser`` and ``tlast`` together, counts
       one line
   * - ``commit``
     - A write to ``LINES_OUT`` is ignored, and offsets 0x12 and 0x1F read 0
   * - every run
     - ``LINES_OUT`` of both planes and ``ID`` (0x4D505202) at the end

From release 2.1 the testbench is the frozen one with its patch
(``tb/frame_count.patch``), and the cases are the frozen ones with theirs
(``tests/frame_count.patch``). ``make`` applies both to a copy in
``build/src``, which the sign-off bench reads. It keeps a
count of each plane's frames waiting for their first pixel, set from the
case at each frame start and taken down at each transfer with ``tuser``,
and checks bit 16 of every read of ``LINES_OUT`` against it. The closing
``ID`` read expects 0x4D505203. Two commands are added. One places a volume
start, or the return of a plane's ``tready``, at a given offset from the
access edge of the next read, and checks after the read that beat 0 and the
released pixel were taken at exactly those edges. The access edge is the
third ``clk`` edge after the ``reg_clk`` edge that takes the request, and
the frame start falls two ``clk`` edges after beat 0 of a volume is taken
at the port, with the writer between volumes. The other marks the start of
a part of a run, which the plusarg ``+part_only`` runs alone, with the
``ID`` read left out. The release 2.1 checks form the part at the end of
``lone_rate``, which stays one of the twelve runs. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Sequence
     - Checks
   * - V7
     - Plane 0 alone at R = 16 with P = L = 1, its pixel needing beat 2047,
       ``pix0_tready`` always high, three volumes back to back: bit 16 set
       after each old pixel leaves, with ``FRAME_COUNT`` 2 and 3, and clear
       at the end
   * - ``tready`` sweep
     - The old first pixel of frames of P = 1 and L = 2 held and released
       k edges after the next frame start, for k = -1 and 0 to 12, each read
       at the edge after the release. k = 0 is the row of a frame start at
       the edge of a ``tuser`` transfer (Chaves-MPR Interface Specification,
       section 8)
   * - Reads at the edge
     - Seven reads placed with the frame start and the ``tuser`` transfer
       at, one edge before and one edge after their access edge
   * - Deep count
     - 16 one-pixel frames waiting behind a held stream, read at 4, 8 and
       16 waiting, then a core reset with 16 waiting, after which
       ``LINES_OUT`` and ``FRAME_COUNT`` read 0

Run alone on the release 2.0 RTL, that part fails 19 reads, each on bit 16
of ``LINES_OUT`` alone.

The reset and register-port cases that need sub-cycle timing are in a
directed testbench of the project's own, ``tb/chaves_mpr_resets_tb.sv``
(``make bench-resets``), which drives the ports only and runs under Poppy in
four states, and in two states from a random start where listed. Its tests
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Test
     - Checks
   * - ``enable_no_commit``
     - Both planes enabled with no commit after power-up, and plane 1
       enabled with no commit after a core reset that followed a frame of 12
       by 6 pixels: no ``tvalid``, ``FRAME_COUNT`` 0 and every beat of a
       volume of R = 16 taken. Four-state and three random two-state starts
   * - ``core_reset_access``
     - A write of 0x1234 to ``AZ_SCALE`` and a read, with ``rst_n`` falling
       0.3 to 104.6 ns after the access edge in 0.7 ns steps and held 0.3 to
       50 ns, over four seeds: ``reg_ack`` never rises while ``rst_n`` is
       low, a pending write lands after the reset, a write acknowledged
       before it reads as section 7 of the Chaves-MPR Interface
       Specification gives, and the next read is acknowledged at F3 or F4
   * - ``port_reset_ack``
     - A read of one register acknowledged, or in flight, when a
       ``reg_rst_n`` pulse comes, and a read of another register held
       through the reset: the next ``reg_ack`` returns the second
       register's value, with ``clk`` at 8.51, 10, 12, 14, 16 and 18 ns,
       over three seeds

11 Sign-off Set-up
==================

The locked sign-off limits match the names below, which the project must
keep.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Level
     - ``chaves_mpr``, kind block, kit IHP SG13G2
   * - Modes
     - ``func``, ``shift``
   * - Clocks
     - ``clk``, ``reg_clk``, in both modes
   * - Port prefixes
     - ``beam_``, ``pix0_``, ``pix1_``, ``reg_``, ``scan_``
   * - Port budgets in ``func``
     - ``beam_`` 3.8 ns, ``pix0_`` and ``pix1_`` 3.4 ns, ``reg_`` 11 ns,
       each way
   * - Port budget in ``shift``
     - 16 ns in and out on the 40 ns clock, for every port
   * - Port driver and load
     - ``sg13g2_buf_4``, 15 fF
   * - Cells
     - 62,000, twice the 31,000 first planned
   * - Routing layers
     - signals up to Metal5, supplies up to TopMetal1
   * - Static IR drop
     - 3.0% per rail
   * - Corners
     - the kit's slow, typical and fast corners
   * - Goals
     - ``bench_pixels_per_kilocycle`` and
       ``bench_unequal_pixels_per_kilocycle`` at least 995, and
       ``die_area_um2`` at most 3,181,100 um2

The die-area goal is a ceiling at release 1.0's outline of 3,565.92 by
892.08 um (3,181,086 um2). Release 1.1's outline of 3,522.72 by 880.74 um
(3,102,600 um2), which section 8.1 derives, lies below it. The cells setting is a ceiling at
twice the planned size, because synthesis settings alone move the count by
half, and sign-off's size check holds the synthesized count to 1.5 times it.

12 Release 1.2
==============

This section describes release 1.2 as it was built at its release commit,
as patches on the release 1.1 sources and an ECO on the release 1.1 layout.
Release 2.0 makes the same change in the sources and has a layout of its own
(section 14).

12.1 Change
-----------

Release 1.2 adds one read-only register to each plane block, ``LINES_OUT`` at
offset 0x11. It counts the lines of the plane's current frame that have left
its stream, and its bit 16 marks a frame that has started but has sent no
pixel yet, so a host can tell a new frame that still waits for residency from
the last count of the frame before. ``ID`` reads 0x4D505202, revision 2 of
the block. The ports, every pixel value, the timing of both streams and every
other register are those of release 1.1. The register, its reset and its
reads at the edge of a change are specified in the Chaves-MPR Interface
Specification, sections 6.2, 7 and 8.

Release 1.1 stays as built by its frozen sources, the RTL, testbench, cases
and scripts of its release commit. It reads ``ID`` as 0x4D505201 and has no
``LINES_OUT``, so offset 0x11 reads 0 there as an unmapped address. Release
1.2 is the revision 2 block, made as a late functional change on the frozen
layout of release 1.1. Its parts are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Release 1.2
   * - RTL, testbench and cases
     - Patches that the build applies to a copy of the frozen sources. The RTL
       patch (``eco/rtl.patch``) is the design as built.
   * - Layout
     - An ECO script on the routed database of release 1.1. It keeps the
       outline, pins, macros and every start cell in place, and adds no clock
       gate. The new flops join the free-running clock through new leaf
       buffers where no leaf near them has room under the fanout limit of 8.
   * - Sign-off
     - A sign-off configuration of its own
   * - Size
     - Synthesized cells and registers in section 5
   * - Placement of the counters
     - Beside each plane's stream register in the upper gap (sections 8.2
       and 8.5)
   * - Clock gating
     - The counter flops are not gated (section 9.2)

No layout of release 1.2 is measured in this document. Its slack, gating
share and power are given in its run record.

13 Spare Cells
==============

13.1 Purpose and Sizing
-----------------------

Release 2.0 carries spare cells, so that a later fix can be made in the
metal layers alone, with no cell added, moved or resized. Spares serve later
fixes and are counted apart from the function. They are never a way to reach
a size target.

The spares are sized from this block's own history. The release 1.2 change
needed, at one plane, 13 flops, about 70 gates and the tap buffers that read
the stream register. The same change must be possible by metal alone near
each of the four places where the block's late changes land:

- each plane's stream register in the upper pin gap (``u_pixel_out0``,
  ``u_pixel_out1``, ``stream_q``),
- the register file's read data register (``u_regs``, ``read_data_q``),
- the input skid register in the lower pin gap (``u_beam_in``, ``slot0``
  and ``slot1``).

Each of these places gets a local group. A regular grid of small groups
covers the rest of the standard-cell area, the channel between the SRAM
rows included, and its buffers let a net cross the block along its long
axis within the slew and capacitance limits (section 13.3). A small group at
the east edge on ``reg_clk`` serves a fix in the register-port logic.

13.2 Mix and Number
-------------------

The mix maps any next-state term: NAND2, NOR2, inverters, AND-OR
(``a21oi``) and OR-AND (``o21ai``), a 2:1 multiplexer, XOR2, a buffer of
medium drive, scan flops with reset, spare clock gates and tie cells. Each
group holds the cells below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 13 13 13

   * - Kind
     - Cell
     - Local group
     - Grid group
     - ``reg_clk`` group
   * - Scan flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 13
     - 2
     - 4
   * - Spare clock gate
     - ``sg13g2_slgcp_1``
     - 2
     - 1
     - 1
   * - NAND2
     - ``sg13g2_nand2_1``
     - 16
     - 2
     - 4
   * - NOR2
     - ``sg13g2_nor2_1``
     - 12
     - 2
     - 2
   * - Inverter
     - ``sg13g2_inv_1``
     - 12
     - 2
     - 2
   * - AND-OR
     - ``sg13g2_a21oi_1``
     - 8
     - 1
     - 1
   * - OR-AND
     - ``sg13g2_o21ai_1``
     - 8
     - 1
     - 1
   * - 2:1 multiplexer
     - ``sg13g2_mux2_1``
     - 6
     - 1
     - 1
   * - XOR2
     - ``sg13g2_xor2_1``
     - 6
     - 1
     - 0
   * - Buffer
     - ``sg13g2_buf_4``
     - 4
     - 2
     - 1
   * - Tie low
     - ``sg13g2_tielo``
     - 21
     - 4
     - 4
   * - Cells
     -
     - 108
     - 19
     - 21
   * - Area
     -
     - 1,707.4 um2
     - 306.6 um2
     - 419.1 um2

There are four local groups (``pix0``, ``pix1``, ``regs``, ``beam``), 32
grid groups (24 ``grid_C_R`` and 8 ``edge_K_R``) and one ``reg_clk`` group
(``reg``): 1,061 cells and 17,061 um2 in all, 0.57% of the core's 3,005,415
um2. Of about 54,700 placed cells that is 1.9%, inside the bounds of 1% and
2% of the placed cells. Each tie takes at most 8 inputs, so a group has one
tie for every 8 of its tied pins (165 in a local group, 26 in a grid group
and 29 in the ``reg`` group). The spares hold 120 flops (52 local, 64 grid,
4 on ``reg_clk``) and 41 spare clock gates.

The two clock gates of a local group drive 7 and 6 flops, within the fanout
limit of 8. Clock tree synthesis may still put a buffer beneath a spare gate,
which then holds still with the gate's output.

13.3 Places
-----------

Each local group stands beside its register, on the side towards the die's
mid-height, and within 100 um of the register's centre (the distance from
the register's centre to the mean of the group's cell centres, along x plus
along y). The two
plane groups and the ``beam`` group lie inside their pin gap's fence. The
``reg`` group stands within 100 um of the east edge.

The grid groups stand in three rows. The row at the die's mid-height runs
from the west end, through the channel between the SRAM rows, to the east
edge, with a group every 300 um from x = 110 um. East of the SRAM block two
more rows stand 285 um above and below it, in the same columns. The rows
between the SRAM block and the die's long edges, about 110 um high, get four
edge groups each, every 450 um from x = 175 um. Every point of the
standard-cell area then lies within 300 um of a group (along x plus along
y), and a net can cross the block along its long axis from one grid buffer
to the next at most 300 um away. A ``sg13g2_buf_4`` driving 300 um of wire
(0.173 fF/um in the flow's estimates, 12% more at the slow corner) and one
buffer input (3.5 fF) loads about 62 fF, against the cell's limit of 1.2 pF,
and its output slew stays well below the 2.5 ns limit of the kit's Liberty.

Spares are created after global placement at these places, in whole sites
of free rows, and fixed (``FIRM``), so that detailed placement and every
later stage keep them where they are.

13.4 Connections
----------------

A spare flop is usable by metal alone: each pin is connected so that it can
be cut and joined without a cell being added, moved or resized.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Pin
     - Connection
   * - Spare flop ``CLK``
     - the output of a spare clock gate of its group
   * - Spare flop ``RESET_B``
     - the core reset tree (the ``reg`` group: the ``reg_rst_n`` tree)
   * - Spare flop ``SCE``
     - ``scan_en``, through its tree
   * - Spare flop ``SCD``, ``Q``
     - a scan chain, stitched by place with the other flops, so that the
       scan flush shifts through every spare flop
   * - Spare flop ``D``
     - a tie-low cell
   * - Spare clock gate ``CLK``
     - the ``clk`` tree (the ``reg`` group: the ``reg_clk`` tree)
   * - Spare clock gate ``GATE``
     - the ``Q`` of the gate's hold flop: the first spare flop of its group
       that the gate clocks, whose ``D`` is tied low like the others
   * - Spare clock gate ``SCE``
     - ``scan_en``, through its tree, so that the flops behind it shift
   * - Every input of a spare logic gate or buffer
     - a tie-low cell, at most 8 inputs on a tie
   * - Output of a spare logic gate or buffer
     - open

No chain crosses a clock domain: the ``reg`` group's flops join chain 7 on
``reg_clk``, and every other spare flop joins a chain on ``clk``.

The hold flop keeps its gate closed in ``func`` and lets it open in
``shift``. A core reset clears every hold flop, so every spare gate is closed
in ``func``. In ``shift``, ``scan_en`` on the gate's ``SCE`` opens it, and the
flops behind it shift with their chain. When ``scan_en`` falls with a 1 in a
hold flop, the gate passes one more edge, the flops behind it load their
tied-low ``D`` inputs, and the gate stays closed from then on; a gate whose
hold flop holds a 0 stays closed at once, and its flops keep the values
shifted in. The same holds in silicon before the
first reset: a hold flop that powers up at 1 passes one edge and then holds
0. A four-state simulation does not show this, since ``GATE`` and the gated
clock are unknown until the first reset, so the gate-level benches apply a
reset before they check anything, and the scan flush holds ``scan_en`` at 1
throughout. Because ``GATE`` comes from a register, the sign-off timer
clocks the spare flops in both modes (section 13.6).

A hold flop must be clocked by the gate that it holds. One clocked by another
gate of its group could keep its gate open in ``func`` after a scan test
that left it at 1 and the other gate's hold flop at 0, until the next core
reset; the floorplan check holds this (section 13.6).

To use a group in a later fix by metal alone, the gate's ``GATE`` moves to
the fix's own enable, or, for a free-running clock, to the output of a spare
inverter of the group whose input stays tied low. The hold flop is then free
like the other spare flops of the group.

The scan-enable and reset tree builds and clock tree synthesis reconnect
every sink pin on their nets, so spare clock gates and flops stay free while
they run. Spare logic gates, buffers and their ties are set ``dont_touch``
when they are created, since they sit on no tree. Spare clock gates and
flops are set ``dont_touch`` after the scan chains and the scan-enable and
reset trees are built, which keeps them from the repair at placement, free
again for clock tree synthesis, and ``dont_touch`` from there to the end, so
that no repair stage resizes, moves or buffers them.

13.5 Power
----------

While the spares are unused, only the spare clock gates' clock pins and
latches toggle: each gate's hold flop holds ``GATE`` low from the core reset
on, so its output and the flops behind it hold still in ``func``, and the
spare gates and buffers have tied inputs. Each spare clock gate adds the
internal energy of its clock pin on every edge, and its clock leaf's wire
and pin load. The power check books to each spare clock gate its own
internal power and leakage, 1.710 uW at the typical corner in the idle load
of run R22 (0.070 mW for the 41 gates; 1.722 uW with the tied ``GATE`` of run
R18). The switching of the gate's clock pin and of its branch of the leaf
wire is booked to the leaf buffer, and the review of the spares estimated
about 4.8 uW a gate in all (Chaves-MPR Design Review, section 8, case A4).
The first spare flop of each run on a chain has its scan data pin on the
flop before it, which switches under load, so the spares take 0.088 mW at
full load against 0.070 mW idle. The idle load is 3.209 mW in the standard
cells with the spares and 3.139 mW without the power booked to them, 9.4%
and 9.2% of full load.

13.6 Checks
-----------

The floorplan check (``make check-floorplan``) holds the spares to this
section: the count and mix of every group, the distance from each of the
four places, and from the east edge for the ``reg`` group, to its group,
the grid's pitch and reach, the connections of section 13.4 (each spare
gate's ``GATE`` on the ``Q`` of a spare flop of its group with a tied ``D``,
whose clock comes from that gate's output, through the buffer beneath the
gate if there is one), the fanout of
each tie, the fixed placement, and the spares' area, at most 0.6% of the
core, apart from the function's starting utilization. The count of the
layout's cells by kind (``make cell-kinds``) gives the spares as a kind of
their own.

Because each spare gate's ``GATE`` comes from its hold flop, the sign-off
timer propagates the clock through every spare gate in both modes, and the
scan paths into and out of every spare flop are timed by sign-off's own
checks in ``func`` and ``shift``. The scan flush of the finished netlist
(``make scan-flush-final``) shifts through every spare flop, and a spare gate
whose ``SCE`` is tied low breaks its chain there, since the gate then passes
the clock only while its hold flop holds a 1.

14 Release 2.0
==============

Release 2.0 is the next base-layer revision of the block. Its function is
release 1.2's, unchanged, now in the sources, with ``ID`` 0x4D505202, and it
has a layout of its own with the spares of section 13. Chip integration
takes it as a drop-in for release 1.2 in ``func``: the same outline, pin
table, abstract pins, register map and ``ID``, and every cycle at the ports
the same. In ``shift`` the chains are longer by the spare flops, so test
patterns are generated again from the release 2.0 netlist. The table below
gives what changes against release 1.2 and why.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 1.2
     - Release 2.0
   * - Sources
     - Release 1.1 sources with patches applied at build time
     - The release 1.2 change made in ``rtl/``, ``tb/``, ``tests/cases/``
       and ``model/``
   * - Layout
     - An ECO on the routed release 1.1 database
     - A new layout in the release 1.1 outline, with the same pin table and
       SRAM block
   * - Line counters
     - Ungated flops outside the pixel-gap fence, reading the stream
       register's outputs
     - Count bits behind a clock gate (section 9.2), inside the pixel-gap
       fence, reading a copy of ``tlast`` and ``tuser`` (section 8.5)
   * - Loads of ``tready``
     - The FIFO control, the counter's enable and the waiting flag
     - The FIFO control, as in release 1.1, and one flop that records the
       transfer; the count and the flag take it one edge later, and every
       read returns release 1.2's value (sections 8.5 and 9.2)
   * - Spare cells
     - None
     - 1,061, in local groups, a grid and a ``reg_clk`` group, each spare
       clock gate held closed in ``func`` by a hold flop of its own (section
       13)
   * - Scan chains
     - Lengths of release 1.2
     - Longer by the spare flops and the four new flops of each plane's
       line counter; patterns generated again
   * - Clock tree at the banks
     - The release 1.1 tree
     - Bank registers and clock gates on the macros' pin side, bank leaves
       balanced (section 9.1)

15 Release 2.1
==============

Release 2.1 is a metal-only revision of release 2.0. The base layers of the
signed-off 2.0 layout are frozen, so no cell is added, removed, moved or
resized, and the change is made in the metal layers with the spare cells of
section 13. It fixes finding V7 of the review of release 1.2 (Chaves-MPR
Design Review, section 7), where bit 16 of ``LINES_OUT`` can read 0 while a
started frame still waits, and sets ``ID`` to 0x4D505203, revision 3 of the
block. The ports, every pixel and marker, the timing of both streams, bits
11:0 of ``LINES_OUT`` and every other register are those of release 2.0,
and so are the outline, the pin table and the abstract.

15.1 Change
-----------

Bit 16 of each plane's ``LINES_OUT`` is set while a frame of that plane has
started and its first pixel has not yet left the stream. Each
``mpr_pixel_out`` keeps a count of such frames, ``frames_q`` (5 bits),
beside its stream register. A frame start adds one and the transfer with
``tuser`` takes one away, and the two in one cycle leave the count as it
was. The count takes a transfer one edge late, as the line counter does
(section 9.2): ``transfer_q`` and ``sent_q`` record the transfer, and the
recorded ``tuser`` transfer (``first_sent``) is taken from the value that is
read, so that::

    bit 16 = (frames_q - first_sent) != 0

The frame start reaches the count at its own edge, the edge at which
``FRAME_COUNT`` advances. Every read therefore returns the value from before
its access edge (Chaves-MPR Interface Specification, section 8).

The start term is the plane walker's frame start, ``frame_starting``, alone.
The enable of ``FRAME_COUNT``, ``frame_counting``, also carries the core
reset, and in test mode a reset released at the pin just before an edge
advances ``FRAME_COUNT`` at that edge (Chaves-MPR Design Review, section 7,
V10). Added to the count, that edge would never be taken away, and bit 16
would stay set until the next core reset.

The table below compares bit 16 with releases 1.2 and 2.0.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Releases 1.2 and 2.0
     - Release 2.1
   * - State
     - One flag per plane (with ``start_q`` in 2.0)
     - A count of 5 flops per plane
   * - Set by
     - The enable of ``FRAME_COUNT``: a frame start or the core reset
     - A frame start alone
   * - Cleared by
     - The first transfer with ``tuser`` after the start, of any frame
     - The ``tuser`` transfer of the latest frame started, each ``tuser``
       transfer taking one from the count
   * - Start and ``tuser`` transfer at one edge
     - The start wins, and the bit stays set
     - The count keeps its value, at least 1
   * - Start before the older first pixel has left
     - Cleared by the older pixel's transfer
     - Set until the new frame's first pixel leaves
   * - Clock
     - Free clock
     - Behind a clock gate opened by a frame start or a recorded ``tuser``
       transfer (section 9.2)
   * - ``ID``
     - 0x4D505202
     - 0x4D505203

15.2 Count Width
----------------

The count must hold the most frames of one plane that can have started
while their first pixels have not left. A plane starts a frame only at a
volume start, and the writer starts a volume only after no plane has a frame
in progress, that is, after the last pixel of every frame has been granted
(Chaves-MPR Interface Specification, section 3). When a frame starts, every
older frame of the plane has thus been granted whole. The mapper, the queue
and its landing entries hold pixels of the newest frame only, so QUEUE_DEPTH
does not enter the bound.

A granted pixel holds one of its plane's 16 output FIFO credits from its
grant until the stream register takes it (section 6.1). The credits cover
the read pipeline (9 edges from the grant to the FIFO write, section 6.2)
and the 16 FIFO entries together, and the stream register holds one pixel
more, so at most 17 granted pixels of a plane have not left. Pixels leave in
walk order, so a frame whose first pixel has not left still holds all its
pixels, at least one, among those 17. At most 17 whole frames of one pixel
(P = L = 1) can thus wait behind a stream that is held off, and an 18th can
start behind them. Its pixel is not granted until a credit returns, so its
frame stays in progress and no further volume starts. The count therefore
reaches at most 18, which needs 5 bits. Four bits would wrap at 16.

Without back-pressure time sets the bound. Two frame starts of one plane are
at least 16 edges apart: 13 edges of the credit loop (section 6.3) to the
grant of the only pixel of a one-pixel frame, and 3 more for the end of the
frame, the writer's return between volumes and the next volume start. A
misplaced ``beam_first`` ends a volume that early, and a whole volume of
R = 16 takes at least 2,048 beats. A first pixel leaves at least 23 edges
after its frame start, 13 to its grant and 10 from the grant to the
transfer, and exactly 23 with the pipeline empty and the stream ready. With
the stream always ready a pixel leaves within 13 edges of its grant
(Chaves-MPR Interface Specification, section 4.3, which counts the grant from
the edge that ends the grant cycle, as here). An older frame,
granted whole at least 3 edges before the next start, has then left by 10
edges after it, before the start after that, which comes at least 16 edges
later. At most 2 frames of a plane then wait at once. The figures are
summarized below.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Figure
     - Value
     - Source
   * - Output FIFO credits of a plane, read pipeline and FIFO together
     - 16
     - Section 6.1
   * - Stream register
     - 1
     - Section 6.2
   * - Granted pixels of a plane not yet left, at most
     - 17
     - 16 + 1
   * - Frame in progress, not yet granted
     - 1
     - Interface Specification, section 3
   * - Frames waiting, at most
     - 18
     - 17 + 1, frames of one pixel
   * - Count width
     - 5 bits
     - 18 > 15
   * - Shortest time between two frame starts of a plane
     - 16 edges
     - 13 + 3
   * - Shortest time from a frame start to its first pixel's transfer
     - 23 edges
     - 13 + 10
   * - Frames waiting with the stream always ready, at most
     - 2
     - 16 > 13 - 3

15.3 Frames That Send No First Pixel
------------------------------------

The count returns to 0 only if every counted frame sends its first pixel or
a core reset clears it. Once started, a frame runs to its last pixel: its
walker stops only at the frame's last pixel or at a core reset, and nothing
else in the core drops a pixel. The cases in which a frame might start and
not send its first pixel are listed below with their outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Core reset in ``func``
     - The reset clears the count together with the walkers, the queues,
       the read pipeline, the output FIFO and the stream register (section
       3.3), so the frames and their pixels go together and bit 16 reads 0.
   * - Core reset in test mode, released just before an edge
     - As in ``func``. ``FRAME_COUNT`` may advance at that edge, but no
       frame starts, because the volume start flop is held clear by the
       same reset, and the count stays 0 (section 15.1).
   * - Register-port reset
     - The core keeps running (section 3.3), so every waiting frame sends
       its first pixel and the count returns to 0.
   * - Plane disabled at a volume start
     - No frame starts and nothing is counted. A frame that started earlier
       finishes.
   * - Enable cleared during a frame
     - The enable acts only at a volume start, so the frame finishes.
   * - Working P or L of 0
     - No frame starts. ``frame_starting`` needs both nonzero, as
       ``FRAME_COUNT`` does, so nothing is counted.
   * - Misplaced ``beam_first``
     - The volume closes early, but each frame in progress keeps its pixel
       count and markers. A pixel whose beats never came is granted without
       a read and leaves as 0, its ``tuser`` included, so the first pixel
       leaves.
   * - Missing ``beam_first``
     - Beats are dropped between volumes and no volume starts, so no frame
       starts.
   * - First pixel outside or late
     - It needs no read and leaves as 0 with ``tuser``.
   * - Geometry, grid, commit or ``RANGE_SAMPLES`` write during a frame
     - The frame keeps its working copies and finishes.
   * - Stream held off
     - The first pixel waits and bit 16 stays set, as it should. Nothing is
       lost, and the count falls as the pixels leave. Up to 18 frames wait
       (section 15.2).
   * - Other plane's stream held off
     - Its anchor holds the writer, and this plane may stop for beats. Its
       pixels resume when that stream takes pixels again (Chaves-MPR
       Interface Specification, section 4.3).
   * - Scan shift and capture
     - The count's flops are on the scan chains and may take any value.
       The core reset that follows a scan test clears them.

In ``func`` the count thus returns to 0 in every case. It can take a
``tuser`` transfer at 0, and wrap to 31, only if a pixel with ``tuser`` left
without a counted frame start. Every such pixel is the first pixel of a
frame whose walker was started by ``frame_starting``, the term that the
count takes, and it leaves at least 23 edges after that start. The count
holds a value other than one reached in ``func`` only after a scan test
without the core reset that must follow it.

15.4 Implementation
-------------------

The change is made on a copy of the finished 2.0 database, after 2.0's
timing ECO stage, by metal alone (``flow/eco_patch.tcl``). The stage stops
unless a register-by-register comparison of the patched RTL's netlist with
the 2.0 netlist names exactly the registers that it patches: the 5 flops of
each plane's count and their clock gate added, each plane's ``start_q`` and
``waiting_q`` gone, and bits 0 and 16 of ``read_data_q`` changed.

Each plane's count takes the first spare clock gate of its plane group
(``spare_pix0_gate_0``, ``spare_pix1_gate_0``) and the five spare flops after
its hold flop. The gate's ``GATE`` moves from the hold flop to the count's
enable, the frame start XOR the recorded ``tuser`` transfer, so the count's
flops are gated as in the RTL. Each flop keeps its clock from that gate, its
reset from the core reset tree and its place on scan chain 6, and takes
``D`` from the next-state logic. The hold flop keeps its tied ``D`` and is
free like the other spare flops (section 13.4). The count runs up while the
frame start is set and down otherwise, and bit i toggles when every bit
below it equals that direction. Bit 16 leaves inverted, as the 2.0 read path
takes it, and the 2.0 read path's first cell moves from the 2.0 flag's gate
to it.

The frame start comes from the walker's logic, about 1.7 to 1.9 mm east of the
plane groups. The net is tapped at the inverter that feeds the ``FRAME_COUNT``
enable's NAND with the core reset, so it never carries the reset term, and
it crosses to the plane group on the ``sg13g2_buf_4`` of the nearest grid
group. The read data register spreads over 800 um, and the ``regs`` group
stands at its centre, about 600 um from bit 0's flop. ``ID`` bit 0 therefore
takes a NOR and an inverter of ``grid_8_1``, which stands about 100 um from
that flop: bit 0's data ORed with that of bit 30, which only the ``ID`` read
sets. The spare cells used are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 14 14 14

   * - Kind
     - Cell
     - ``pix0``
     - ``pix1``
     - ``grid_8_1``
     - ``grid_9_2``
   * - Spare clock gate
     - ``sg13g2_slgcp_1``
     - 1
     - 1
     -
     -
   * - Scan flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 5
     - 5
     -
     -
   * - XOR2
     - ``sg13g2_xor2_1``
     - 6
     - 6
     -
     -
   * - NOR2
     - ``sg13g2_nor2_1``
     - 6
     - 6
     - 1
     -
   * - Inverter
     - ``sg13g2_inv_1``
     - 9
     - 9
     - 1
     -
   * - 2:1 multiplexer
     - ``sg13g2_mux2_1``
     - 4
     - 4
     -
     -
   * - NAND2
     - ``sg13g2_nand2_1``
     - 2
     - 2
     -
     -
   * - Buffer
     - ``sg13g2_buf_4``
     -
     -
     - 1
     - 1
   * - Cells
     -
     - 33
     - 33
     - 3
     - 1

The 70 spares leave 991 free, among them the second gate of each plane group
with its 6 flops, every cell of the ``regs``, ``beam`` and ``reg`` groups
and the rest of the grid. The 2.0 flag, its start flop and their two gates
stay placed and clocked and drive nothing outside themselves.

The patch connects 108 nets: 58 new nets, and 50 nets of 2.0 whose pins
change. Those are the two frame start taps, the recorded transfer and
``sent_q`` of each plane, the 10 chain nets of the count flops, the hold
nets of the two gates, the output of each 2.0 flag's gate, the data of bits
0 and 30 of the read data register, and 28 tie nets that lose spare
inputs. Only
these nets are routed, while every other net, the clock nets included, is
held as it is in 2.0 as a special net of the router. The 2.0 wires of the 50
nets are taken away, and every patch net is routed on Metal2 to Metal4, with
Metal1 for pin access. The masks that change are therefore Metal1 to Metal4
and Via1 to Via3, where wires are added and taken away, and Metal5 and Via4,
where 2.0 wires of those nets are only taken away. The grid's TopVia1 and
TopMetal1 and every base layer keep their 2.0 masks. The targets of the
change are no cell added, removed, resized or moved, and at most 216 nets
rerouted, twice the nets that the patch connects.

16 Release 3.0
==============

Release 3.0 is the next base-layer revision. Its function is release 2.1's,
now in the sources, with five faults of its resets and register handshake
mended, and it has a layout of its own in the release 1.1 outline, with the
same pin table, SRAM block and spare plan (section 13). The register map,
``ID`` (0x4D505203), every pixel and marker and the timing of both streams
are those of release 2.1. The table below gives what changes against release
2.1.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 2.1
     - Release 3.0
   * - Sources
     - Release 2.0 sources with patches applied at build time
     - The release 2.1 change made in ``rtl/`` and ``model/``; the frozen
       bench and cases with the frame count patches (section 10)
   * - Layout
     - A metal-only ECO on the finished 2.0 database, with 70 spare cells
     - A new layout; each plane's frame count and its clock gate stand in
       the pixel-gap fence with the line counter (section 8.5), and every
       spare cell is free
   * - Working geometry after a core reset
     - Kept, so an enabled plane could start a frame without a commit
     - Cleared, so a plane starts no frame until a volume start takes its
       commit
   * - Register handshake after a core reset
     - The fabric side's acknowledge synchronizer kept, so ``reg_ack``
       could rise during the reset, or after it for a write that the reset
       had undone
     - Held from the fall of ``rst_n`` to the second ``reg_clk`` edge after
       its rise; a write acknowledged before the reset and still held is
       performed again (Interface Specification, section 7)
   * - Register handshake after a register-port reset
     - A held request taken at the first working edge, with the
       synchronizer's reset value taken for a low acknowledge
     - Taken once the core's acknowledge has been sampled low, at the
       earliest at the fifth ``reg_clk`` edge after ``reg_rst_n`` rises
   * - Grant assertion
     - Guarded by the core reset sampled at 7 edges, so a test-mode pulse
       between edges made it fail
     - Guarded by a count of edges that the reset clears (section 10)
   * - Reset pins in ``shift``
     - A setup bound and no hold relation
     - Timed on their own clocks as the other ``shift`` inputs, with
       recovery and removal checked
