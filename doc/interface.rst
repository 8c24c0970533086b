.. ============================================================================
.. interface.rst
.. Chaves-MPR ports, protocols and register map
.. ============================================================================

===================================
Chaves-MPR Interface Specification
===================================

1 Interfaces
============

Chaves-MPR takes beats of a sparse ultrasound volume on its beam input and
delivers two planes of pixels on two AXI4-Stream outputs. A register port
carries the plane geometry, the enables and the status. The ports, their
widths and their pin sides are listed in the Chaves-MPR Block Specification,
section 2, and the arithmetic behind every pixel value is in its section 4.

The interfaces are summarized below.

.. list-table::
   :header-rows: 1
   :widths: 26 30 14 30

   * - Interface
     - Ports
     - Clock
     - Protocol
   * - Beam input
     - ``beam_valid``, ``beam_ready``, ``beam_data``, ``beam_first``
     - ``clk``
     - valid and ready
   * - Plane 0 pixels (rotated plane)
     - ``pix0_tvalid``, ``pix0_tready``, ``pix0_tdata``, ``pix0_tlast``,
       ``pix0_tuser``
     - ``clk``
     - AXI4-Stream
   * - Plane 1 pixels (biplane)
     - ``pix1_tvalid``, ``pix1_tready``, ``pix1_tdata``, ``pix1_tlast``,
       ``pix1_tuser``
     - ``clk``
     - AXI4-Stream
   * - Register port
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - ``reg_clk``
     - four-phase request and acknowledge
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - both
     - scan shift

Every input is sampled on the rising edge of its clock, and every output
changes only after a rising edge. Cycle counts are in ``clk`` cycles unless
``reg_clk`` is named.

This specification describes release 2.1, the revision 3 block. Releases 1.2
and 2.0, the revision 2 block, differ only in their ``ID`` value and in bit
16 of ``LINES_OUT`` (sections 6.2, 7 and 8). Release 1.1 also has no
``LINES_OUT`` register.

2 Beam Input
============

A beat is transferred at a rising edge of ``clk`` at which ``beam_valid`` and
``beam_ready`` are both high. The source may raise ``beam_valid`` in any cycle
without waiting for ``beam_ready``. ``beam_data`` and ``beam_first`` are
sampled only with a transfer, and a beat that the block has taken is never
lost except by a core reset.

A beat carries two unsigned 16-bit detected samples of one beam, sample 2k in
bits 15:0 and sample 2k+1 in bits 31:16. The beats of a volume come range pair
by range pair, and within a pair beam by beam with azimuth fastest, as the
Chaves-MPR Block Specification, section 4.1, gives. ``beam_first`` is high on
the first beat of each volume and low on every other beat.

``beam_ready`` is driven from a flop. The block takes one beat per cycle
unless one of the following holds it low.

- The core is in reset, or its reset synchronizer has not yet released it.
- The current volume has ended and a plane still has a frame in progress
  (section 3).
- The next beat's range pair is more than two pairs above the anchor of a
  plane with a frame in progress (Chaves-MPR Block Specification, section
  4.7).
- A beat with a misplaced ``beam_first`` is held for the next volume
  (section 3).
- For one cycle at the end of each volume, and for two after a misplaced
  ``beam_first``, while the writer changes volumes.

Because ``beam_ready`` is registered and the input skid register has two
entries, the block may take up to two beats that the writer does not take at
once, and the skid register holds them.

3 Volumes and Framing
=====================

3.1 Volume Start
----------------

The writer is between volumes after a core reset and after each volume ends.
Between volumes it takes every beat, drops those with ``beam_first`` low, and
starts a volume with the first beat that has ``beam_first`` high, which is
beat 0 of the volume. A beat reaches the writer through the input skid
register. With the writer between volumes and the skid register empty, the
writer takes beat 0 at the first ``clk`` edge after the edge at which the port
takes it, and latches R from ``RANGE_SAMPLES`` at that edge. The next edge is
the volume start. At the volume start, in this order:

1. Each plane whose commit is armed copies its programmed geometry into its
   working registers, and its commit is disarmed. This happens whether or not
   the plane is enabled.
2. Each enabled plane whose working ``PIXELS_PER_LINE`` and
   ``LINES_PER_FRAME`` are both nonzero starts a frame. Its ``FRAME_COUNT``
   adds one and its frame-in-progress bit in ``STATUS`` is set.

A ``RANGE_SAMPLES`` write whose access edge is the edge at which the writer
takes beat 0 is thus taken by the following volume.

A plane's frame is in progress from the volume start until its last pixel is
granted, which is about 10 cycles before that pixel leaves on its stream.

3.2 Volume End
--------------

A volume has ``128*R`` beats, beats 1 to ``128*R - 1`` with ``beam_first``
low. After beat ``128*R - 1`` the writer takes no beat for one cycle, and then
until no plane has a frame in progress. It is then between volumes. A plane without a frame never
holds the end of a volume, and a frame that finishes early waits for the next
volume start.

3.3 Framing Errors
------------------

A beat with ``beam_first`` high that is offered within a volume is
misplaced. The beat is taken at the port but is not counted in the current
volume. The writer closes the volume with the n beats that it has taken
before it, every one of which is still written to the SRAMs, and the
framing-error bit of ``STATUS`` is set. The close takes effect with the write
of beat n - 1. Each frame in progress keeps its
pixel count and its markers. A pixel that is inside and not late, and whose
need (Chaves-MPR Block Specification, section 4.4) is n or more, can never
become resident. It is granted without a read and leaves as 0, and it is not
counted as late. Every other pixel is interpolated as usual, whether it is
granted before or after the close, because no beat after beat n - 1 is
written and the window still holds its samples. The writer then waits as at the end of
a volume, and the held beat starts the next volume, so no whole volume is
lost.

A missing ``beam_first`` shows when the first beat taken after a volume has
ended has ``beam_first`` low. The framing-error bit is set, and that beat and
every following beat with ``beam_first`` low are dropped until a beat with
``beam_first`` high starts the next volume. Beats dropped after a core reset,
before the first ``beam_first``, are not a framing error.

The framing-error bit is set at the second ``clk`` edge after the port takes
the offending beat, when the skid register holds no earlier beat.

4 Pixel Streams
===============

4.1 Transfers
-------------

Each plane has its own stream, plane 0 on ``pix0_*`` and plane 1 on
``pix1_*``. A pixel is transferred at a rising edge of ``clk`` at which
``tvalid`` and ``tready`` are both high. Once ``tvalid`` is high it stays high,
and ``tdata``, ``tlast`` and ``tuser`` stay unchanged, until the transfer.
The block raises ``tvalid`` without waiting for ``tready``. The compositor may
change ``tready`` in any cycle and may wait for ``tvalid`` before raising it.

4.2 Frames and Markers
----------------------

A frame of a plane has exactly P by L pixels (``PIXELS_PER_LINE`` and
``LINES_PER_FRAME`` of its working geometry), sent in walk order with the
pixel index running fastest. ``tuser`` is high on the first pixel of the frame
and ``tlast`` on the last pixel of every line, so a frame of one pixel has both
markers on that pixel. ``tdata`` is the interpolated value of the pixel, or 0
for a pixel that is outside or late. A plane sends at most one frame per
volume, and its frames follow in volume order. Nothing is sent outside a
frame. The lines of the current frame that have left each stream are counted
in the plane's ``LINES_OUT`` register (section 6.2).

4.3 Timing
----------

A pixel is granted in one cycle, and the grant takes effect at the ``clk``
edge that ends that cycle (Chaves-MPR Block Specification, section 6.1). With
its output FIFO and stream register empty, the pixel's ``tvalid`` rises at
the ninth edge after the grant, 10 cycles after the grant cycle begins, and
with ``tready`` high the pixel is transferred at the tenth edge after the
grant. Without back-pressure ``tvalid`` never rises more than 13 cycles after
the grant cycle begins. With the pipeline empty and the stream ready, a first
pixel that needs no wait is transferred exactly 23 ``clk`` edges after its
frame start, 13 to its grant and 10 from the grant to the transfer. The grant follows the residency of the pixel's neighborhood,
which is reached when the beat with index need (Chaves-MPR Block
Specification, section 4.4) has been written. The testbench records the cycles
from that beat to the pixel's ``tvalid`` as ``residency_to_pixel_cycles``. The
pixel rates with both planes and with one plane are derived in the Chaves-MPR
Block Specification, section 6.4.

A stream whose ``tready`` is held low loses and reorders nothing. Its output
FIFO fills, its grants stop, its queue fills and its walker stops issuing.
Its anchor then holds the writer, so ``beam_ready`` falls once the writer
reaches the anchor plus two pairs, and the other plane stops when its next
pixel needs a later pair. Everything resumes when ``tready`` returns.

5 Register Port
===============

5.1 Handshake
-------------

The register port uses a four-phase handshake on ``reg_clk``. The phases of
one access are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Phase
     - Requester
     - Block
   * - 1
     - Raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
       valid
     -
   * - 2
     - Holds all four unchanged
     - Performs the access and raises ``reg_ack``, with ``reg_rdata`` valid
       for a read
   * - 3
     - Drops ``reg_req``
     - Holds ``reg_ack`` and ``reg_rdata``
   * - 4
     -
     - Drops ``reg_ack``

The requester keeps ``reg_write``, ``reg_addr`` and ``reg_wdata`` unchanged
from the edge at which ``reg_req`` rises until it sees ``reg_ack`` high, and it
raises ``reg_req`` only while ``reg_ack`` is low. ``reg_rdata`` is valid only
while ``reg_ack`` is high, and its value after a write is undefined.

5.2 Timing
----------

The request crosses to ``clk`` and the acknowledge back to ``reg_clk``
through two-flop synchronizers, so the latency is not fixed, and the requester
must wait for ``reg_ack`` rather than count cycles. Let F0 be the ``reg_clk``
edge that first samples ``reg_req`` high.

- At F0 the fabric side captures the request and raises its request level.
- The core samples that level at the next ``clk`` edge, passes it through
  its second synchronizer stage at the edge after, and performs the access
  at the third. This access edge lies 17.0 to 25.5 ns after F0.
- The fabric side synchronizes the acknowledge level in two ``reg_clk`` edges
  and raises ``reg_ack`` at the third, which is F3 or F4.

The release takes the same path, so ``reg_ack`` falls three or four
``reg_clk`` edges after the edge that first samples ``reg_req`` low. A
synchronizer that resolves late adds one cycle of its clock to either count.
A whole access thus takes about eight ``reg_clk`` cycles, about 160 ns.

A register write takes effect at its access edge. Every core event at that
same edge sees the register as it was before the write, except where section
8 gives another outcome.

6 Register Map
==============

6.1 Global Registers
--------------------

The register port addresses 32-bit words with a 12-bit address. Unmapped
addresses read as 0 and ignore writes, bits that a register does not implement
read as 0, and writes to read-only registers are ignored. A read returns the
programmed value of a register, never its working copy. The global registers
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 9 17 17 13 44

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - read only
     - 0x4D505203
     - Constant, revision 3 of the block. Releases 1.2 and 2.0 read
       0x4D505202, and release 1.1 reads 0x4D505201.
   * - 0x001
     - ``CONTROL``
     - read and write
     - 0
     - [0] plane 0 enable, [1] plane 1 enable, [8] plane 0 commit armed,
       [9] plane 1 commit armed
   * - 0x002
     - ``STATUS``
     - read, write 1 to clear bits 2 to 0
     - 0
     - [0] framing error, [1] plane 0 late, [2] plane 1 late, [8] plane 0
       frame in progress, [9] plane 1 frame in progress
   * - 0x003
     - ``RANGE_SAMPLES``
     - read and write
     - 16
     - [12:0] R, range samples per beam in a volume
   * - 0x004
     - ``AZ_CENTRE``
     - read and write
     - 0
     - [15:0] azimuth grid center, unsigned, 8 fraction bits
   * - 0x005
     - ``EL_CENTRE``
     - read and write
     - 0
     - [15:0] elevation grid center, unsigned, 8 fraction bits
   * - 0x006
     - ``AZ_SCALE``
     - read and write
     - 0
     - [15:0] azimuth beams per unit tangent, unsigned, 8 fraction bits
   * - 0x007
     - ``EL_SCALE``
     - read and write
     - 0
     - [15:0] elevation beams per unit tangent, unsigned, 8 fraction bits

The fields behave as follows.

- The enables in ``CONTROL`` are sampled at each volume start.
- Writing 1 to a commit bit of ``CONTROL`` arms that plane's commit, and
  writing 0 has no effect. The bit reads 1 while the commit is armed. It is
  cleared by the volume start that takes it, by a write to any geometry
  register of its plane, and by a write to ``AZ_CENTRE``, ``EL_CENTRE``,
  ``AZ_SCALE`` or ``EL_SCALE``. The host therefore writes the geometry first
  and arms the commit last, and a volume start never takes a geometry that is
  only partly written.
- The framing-error and late bits of ``STATUS`` are sticky. Each is set by
  its event and cleared by writing 1 to it. The frame-in-progress bits follow
  the planes and ignore writes.
- A late pixel is counted in its plane's ``LATE_COUNT``, and its late flag
  set, at the edge at which it leaves the mapper, 11 edges after its walker
  issues it. In a lone plane's frame whose walker never waits, pixel n is
  counted n + 12 edges after the frame start.
- A write to ``RANGE_SAMPLES`` stores ``min(max(v, 16), 4096)`` rounded down
  to an even number, where v is the whole 32-bit write value taken as
  unsigned.

6.2 Plane Registers
-------------------

Each plane has a block of registers at base address 0x100 (plane 0) or 0x200
(plane 1). The registers are listed below by their offset from the base.

.. list-table::
   :header-rows: 1
   :widths: 9 24 17 8 42

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ORIGIN_X``
     - read and write
     - 0
     - [23:0] coordinate of pixel (0, 0), two's complement, 12 fraction
       bits, in units of two range samples
   * - 0x01
     - ``ORIGIN_Y``
     - read and write
     - 0
     - [23:0] as ``ORIGIN_X``
   * - 0x02
     - ``ORIGIN_Z``
     - read and write
     - 0
     - [23:0] as ``ORIGIN_X``
   * - 0x03
     - ``PIXEL_STEP_X``
     - read and write
     - 0
     - [23:0] first step of the first line, as ``ORIGIN_X``
   * - 0x04
     - ``PIXEL_STEP_Y``
     - read and write
     - 0
     - [23:0] as ``PIXEL_STEP_X``
   * - 0x05
     - ``PIXEL_STEP_Z``
     - read and write
     - 0
     - [23:0] as ``PIXEL_STEP_X``
   * - 0x06
     - ``LINE_STEP_X``
     - read and write
     - 0
     - [23:0] step from one line start to the next, as ``ORIGIN_X``
   * - 0x07
     - ``LINE_STEP_Y``
     - read and write
     - 0
     - [23:0] as ``LINE_STEP_X``
   * - 0x08
     - ``LINE_STEP_Z``
     - read and write
     - 0
     - [23:0] as ``LINE_STEP_X``
   * - 0x09
     - ``PIXELS_PER_LINE``
     - read and write
     - 0
     - [11:0] P, pixels in a line
   * - 0x0A
     - ``LINES_PER_FRAME``
     - read and write
     - 0
     - [11:0] L, lines in a frame
   * - 0x0B
     - ``LATE_COUNT``
     - read, any write clears
     - 0
     - [15:0] late pixels, saturating at 0xFFFF
   * - 0x0C
     - ``FRAME_COUNT``
     - read only
     - 0
     - [15:0] frames started, wrapping
   * - 0x0D
     - ``STEP_DELTA_X``
     - read and write
     - 0
     - [23:0] change of the first step from one line to the next, two's
       complement, 24 fraction bits
   * - 0x0E
     - ``STEP_DELTA_Y``
     - read and write
     - 0
     - [23:0] as ``STEP_DELTA_X``
   * - 0x0F
     - ``STEP_DELTA_Z``
     - read and write
     - 0
     - [23:0] as ``STEP_DELTA_X``
   * - 0x10
     - ``CURVATURE``
     - read and write
     - 0
     - [23:0] K of the second difference, unsigned, 32 fraction bits
   * - 0x11
     - ``LINES_OUT``
     - read only
     - 0
     - [11:0] lines of the current frame that have left the stream,
       [16] set while a frame has started and its first pixel has not
       left the stream (section 8)

The geometry registers (offsets 0x00 to 0x0A and 0x0D to 0x10) are
programmed values, and offsets 0x12 to 0x1F are unmapped. Release 1.1 has
no ``LINES_OUT``, and offset 0x11 is unmapped there too. The walk that they
define is given in the Chaves-MPR Block Specification, section 4.2. A plane
works from copies of its geometry and of the four grid registers that are
loaded at a volume start that takes its commit. A core reset clears the
working copies. A plane whose working P or L is 0 starts no frame, and its
``FRAME_COUNT`` does not advance, so after power-up or a core reset an enabled
plane starts no frame until a volume start takes its commit.

``LINES_OUT`` follows the transfers of the plane's own stream (section 4.1).
A transfer with ``tuser`` high sets the count to 1 if it also has ``tlast``
and to 0 otherwise, and every other transfer with ``tlast`` adds one. After
the last pixel of a frame the count thus reads L until the first transfer of
the next frame, and it never exceeds L.

Bit 16 reads 1 while at least one frame of the plane has started and its
first pixel has not yet left the stream. The block counts these frames. A
frame start adds one at the edge at which the plane's ``FRAME_COUNT``
advances (section 3.1), and each transfer with ``tuser`` takes one away at
its own edge, so a start and a ``tuser`` transfer at the same edge leave the
count unchanged. Frames leave in order, each beginning with its ``tuser``
pixel, so bit 16 clears at the transfer of the first pixel of the latest
frame started. Up to 18 frames of a plane can wait at once, when the stream
is held off (Chaves-MPR Block Specification, section 15.2). While bit 16 is
set, bits 11:0 still count the frame that is leaving on the stream, or the
last frame that left, so a new frame that waits for residency can be told
from the end of the old one. Releases 1.2 and 2.0 clear bit 16 at the first
transfer with ``tuser`` after the frame start, even when that pixel belongs
to an older frame (section 8).

6.3 When Writes Take Effect
---------------------------

A write reaches the working logic at the times listed below.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Register
     - Takes effect
   * - Geometry of a plane
     - At the first volume start that finds the plane's commit armed, which
       must be armed after the last geometry write
   * - ``CONTROL`` enables
     - At the next volume start
   * - ``CONTROL`` commit bits
     - Armed at the access edge, taken at the next volume start
   * - ``RANGE_SAMPLES``
     - When the writer next takes a beat 0, one edge before the volume start
       (section 3.1)
   * - ``AZ_CENTRE``, ``EL_CENTRE``, ``AZ_SCALE``, ``EL_SCALE``
     - For each plane, at the first volume start that finds its commit armed
       after the write
   * - ``STATUS`` clear, ``LATE_COUNT`` clear
     - At the access edge

The grid centers and scales are programmed once for both planes, but each
plane maps with the copy that it took at its own commit. A plane that is not
armed again keeps its old grid, so the two planes of one volume may map with
different grids.

7 Resets
========

The outputs during each reset are listed below. A reset of one domain leaves
the other domain's ports working as in operation.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Output
     - ``rst_n`` low
     - ``reg_rst_n`` low
   * - ``beam_ready``
     - 0
     - as in operation
   * - ``pix0_tvalid``, ``pix1_tvalid``
     - 0, and the pixels held in the block are lost
     - as in operation
   * - ``reg_ack``
     - does not rise for a new request
     - 0
   * - ``reg_rdata``
     - unchanged
     - 0

After ``rst_n`` rises, the core leaves reset when its synchronizer releases,
two ``clk`` edges later. ``beam_ready`` then rises, and a beat offered from the
first cycle after the reset is taken once ``beam_ready`` is high. The writer
is between volumes, so the beats before the first ``beam_first`` are dropped.
Every register holds its reset value, and the host must program the block
again. ``LINES_OUT`` reads 0, with bit 16 clear, until the plane's first
frame start. A core reset clears the count of waiting frames together with
the pixels held in the block, so no frame that started before the reset
keeps bit 16 set.

With ``test_mode`` high the core leaves reset as soon as ``rst_n`` rises. A
release at the pin just before a ``clk`` edge can then advance
``FRAME_COUNT`` to 1 at that edge, with no frame started, as in every
release since 1.0. The count behind bit 16 takes only frame starts, so bit
16 stays clear at that edge and is set by the plane's first real frame
start. Until the next core reset ``FRAME_COUNT`` then reads one more than
the frames started. In releases 1.2 and 2.0 the same edge could also set
bit 16, which then stayed set until the first transfer with ``tuser``.

A register request is pending until ``reg_ack`` rises. A request that is
pending when a core reset begins, or that is raised during it, is answered
after the core leaves reset. Its access is performed on the reset values, so
a write lands after the reset. ``reg_ack`` does not rise while ``rst_n`` is
low. From the fall of ``rst_n`` up to and including the second ``reg_clk``
edge after ``rst_n`` rises, the fabric side takes, answers and withdraws no
request, so that its acknowledge synchronizer then holds only samples taken
after the reset began. A write whose ``reg_ack`` rose before ``rst_n`` fell is
cleared by the reset. If no ``reg_clk`` edge had sampled ``reg_req`` low by
then, the write is performed once more after the core leaves reset, and
``reg_ack`` falls only after that access. Otherwise it is not performed again.
The request after these is taken and answered as section 5.2 gives.

A register request raised while ``reg_rst_n`` is low is not taken. After
``reg_rst_n`` rises, the fabric side's synchronizer holds it for two more
``reg_clk`` edges. The fabric side then samples the core acknowledge at two
more edges, and it takes a request that is still held only once the
acknowledge that it has sampled is low, at the earliest at the fifth
``reg_clk`` edge after ``reg_rst_n`` rises. An access that is in progress when
``reg_rst_n`` falls gets no ``reg_ack``. The core performs it once if its first
synchronizer flop had sampled the request level before the reset, and
otherwise not at all. A requester that holds the same request through the
reset may thus have its access performed twice. A repeated write stores the
same value, and a repeated arm at most commits the same geometry once more.

The acknowledge of an access that the core performed before a register-port
reset is never taken for a new request. For an access that was in progress at
the reset, the same holds with ``clk`` at 70 MHz or faster, with ``reg_clk`` at
50 MHz and each crossing within its bound of 8.51 ns, because its acknowledge
then reaches the fabric side before the fabric side first samples it.

8 Requests That Meet
====================

Where two requests or events can meet on one address, register or resource,
the outcome is given below. Where the order is free, the table says so and
why no output depends on it.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - A beat and a pixel read on one SRAM word
     - Never in one cycle, by the window rule (section 8.1).
   * - A geometry write during a frame
     - The frame keeps its working geometry. The write disarms the plane's
       commit, and the new value is taken at the next volume start after the
       commit is armed again. A geometry write at the edge of a volume start
       is not in that volume's copy and waits for the next commit.
   * - A geometry write after the commit is armed and before the volume
       start
     - The commit is disarmed, so the volume start takes nothing for that
       plane and its next frame keeps the working geometry it had.
   * - A write to a grid center or scale while a plane is in a frame
     - The frame keeps its working grid. The write disarms both commits, and
       each plane takes the new grid with its next commit.
   * - A grid write at the edge of a volume start that takes a commit
     - The copy holds the grid from before the edge, all four registers
       alike. The write waits for the next commit.
   * - A write to ``RANGE_SAMPLES`` and a geometry change for the same
       volume
     - R is not under the commit and is latched when the writer takes the next
       beat 0 (section 3.1).
       When R grows, the host writes R first. When it shrinks, the host
       commits the new geometry, waits for its volume start, and then writes
       R, so that no frame maps its geometry against a smaller R.
   * - A write to ``RANGE_SAMPLES`` during a volume
     - The current volume keeps its R. The new value is latched when the
       writer takes the next beat 0 (section 3.1).
   * - A commit armed at the edge of a volume start
     - The volume start takes no commit for that plane. The commit waits for
       the next volume start.
   * - An enable cleared during a frame
     - The frame finishes. The plane starts no frame at later volume starts.
   * - A plane disabled while its stream is held off
     - The plane finishes its frame and keeps holding the window through its
       anchor. The beam input stops, and then the other plane stops, until
       the stream takes pixels again.
   * - A write to ``LATE_COUNT`` at the edge a late pixel is counted
       (section 6.1)
     - The clear wins. The count reads 0 afterward, and that pixel is not
       counted.
   * - A write of 1 to a ``STATUS`` flag at the edge its event sets it
     - The set wins. The flag reads 1 afterward.
   * - A read at the edge a counter or flag changes, ``LINES_OUT`` and its
       bit 16 included
     - The read returns the value from before that edge.
   * - A frame start while the frame before is still leaving on the stream
     - Bit 16 of ``LINES_OUT`` is set, and bits 11:0 go on counting the
       frame before until the first transfer of the new frame.
   * - A frame start at the edge of a transfer with ``tuser``
     - The transfer is the first pixel of an older frame, so at least one
       frame waited before the edge. The start adds one and the transfer
       takes one away, so bit 16 stays set: a read whose access edge is
       that edge and a read at the next edge both return it set. Bits 11:0
       restart at the edge for the frame of the transfer, so the first of
       those reads returns the old line count and the second 0, or 1 if
       the pixel also has ``tlast``. Bit 16 clears at the new frame's own
       ``tuser`` transfer unless a later frame has started by then.
   * - A frame start before the first pixel of the frame before has left
       the stream (without back-pressure only a frame of up to 7 pixels
       granted at the end of a volume)
     - Two frames wait. The older first pixel's transfer takes one away,
       and bit 16 stays set until the new frame's first pixel leaves. With
       plane 0 alone, P = L = 1 and the stream always ready, the old pixel
       leaves 7 edges after the new start. Every read whose access edge
       lies from one edge after the start up to and including the edge of
       the new pixel's transfer returns bit 16 set, 0x00010001 once the old
       pixel has left, and later reads return 0x00000001. Releases 1.2 and
       2.0 return 0x00000001 from one edge after the old pixel's transfer,
       while the new frame still waits.
   * - Several frames started while the stream is held off
     - Each start adds one, up to 18 frames of one pixel. Each ``tuser``
       transfer restarts bits 11:0 for its own frame and takes one away,
       and bit 16 clears only at the first pixel of the latest frame.
       ``FRAME_COUNT`` shows every start.
   * - A volume start that starts no frame for a plane (plane disabled, or
       working P or L of 0) while an older frame of it still waits
     - The count is unchanged, and bit 16 stays set until the waiting
       frame's first pixel leaves.
   * - A core reset while frames wait
     - The count is cleared with the pixels held in the block, and
       ``LINES_OUT`` and ``FRAME_COUNT`` read 0 (section 7).
   * - A core reset released at ``rst_n`` just before a ``clk`` edge with
       ``test_mode`` high
     - ``FRAME_COUNT`` may advance to 1 at that edge, and bit 16 stays clear
       until the first frame start (section 7).
   * - Heads of both planes grantable in one cycle
     - Round-robin. The plane that was not granted last wins. After a core
       reset the arbiter acts as if plane 0 was granted last, so plane 1 wins
       the first tie. The order changes no pixel value, because each stream
       keeps its own walk order.
   * - Both walkers ready to issue in one cycle
     - They alternate. The order is free, because each plane keeps its own H
       and its pixels stay in walk order.
   * - A misplaced ``beam_first``
     - The volume is closed and the beat starts the next volume (section
       3.3).
   * - A missing ``beam_first``
     - The framing-error bit is set and beats are dropped until
       ``beam_first`` (section 3.3).
   * - A register request during a core reset
     - Answered after the core leaves reset (section 7).
   * - A register request during a register-port reset
     - Not taken until the fabric side leaves reset (section 7).

8.1 SRAM Words
--------------

No SRAM word is written and read in the same cycle. Only an inside pixel that
is not late is read, and it is granted only once its neighborhood is resident,
so every word it reads already holds the range pair it needs. Another write of
the same word in the same bank must come from the same beam with a pair in the
same slot, which is pair k0 + 8 or later. The writer takes pair p only while p
is at most the plane's anchor plus 2, and the anchor never exceeds the pixel's
H while the pixel is unread. Because the pixel is not late, H is at most
k0 + 5, so p stays at or below k0 + 7 until the read is done.

At the end of a volume the writer takes the next volume's first beat only
after the last grant of every frame, and that beat reaches the SRAMs later
than the last grant's read, which comes two edges after the grant. After a
misplaced ``beam_first`` the writer writes no beat after the last one it took
before it until the frames are done.
The RTL asserts in every testbench run that no word is written and read in
one cycle and that no read of a pixel that is not late touches a word
rewritten since the pixel was mapped.
