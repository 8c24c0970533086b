.. ============================================================================
.. integration.rst
.. Chaves-MPR hand-off notes for chip integration
.. ============================================================================

============================
Chaves-MPR Integration Notes
============================

1 Block
=======

``chaves_mpr`` is a flat hard block in IHP SG13G2, and the SoC carries one.
Its outline is fixed at 3,522.72 by 880.74 um (4:1), with the long edges
south, toward the detector, and north, toward the display compositor. The
outline is derived in the Chaves-MPR Block Specification, section 8.1. The
block contains eight ``RM_IHPSG13_2P_512x16_c2_bm_bist`` SRAMs at its west
end, in two rows of four with a gap between the second and third macro of
each row.

The block uses Metal1 to Metal5 for its signals and Metal5 and TopMetal1 for
its grid. TopMetal2 belongs to the chip, which may route across the whole
block on it.

2 Pins
======

Every signal pin is a rectangle 0.20 um wide and 0.72 um deep, on Metal2 at
the north and south edges and on Metal3 at the east edge. The west edge,
behind the SRAMs, has no pins. The pins are grouped below by port, with the
range of their centres along the edge (x from the west edge for north and
south, y from the south edge for east). The bits of a bus are interleaved
with neighbouring ports, and the LEF gives each pin's exact shape.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 16 30

   * - Ports
     - Edge
     - Layer
     - Pins
     - Centres (um)
   * - ``beam_data[31:0]``
     - south
     - Metal2
     - 32
     - x 879.84 to 945.12
   * - ``beam_valid``, ``beam_ready``, ``beam_first``
     - south
     - Metal2
     - 3
     - x 939.36, 940.32, 941.28
   * - ``pix0_tdata[15:0]``
     - north
     - Metal2
     - 16
     - x 845.28 to 859.68
   * - ``pix0_tlast``, ``pix0_tready``, ``pix0_tuser``, ``pix0_tvalid``
     - north
     - Metal2
     - 4
     - x 860.64, 861.60, 862.56, 863.52
   * - ``pix1_tdata[15:0]``
     - north
     - Metal2
     - 16
     - x 864.48 to 941.28
   * - ``pix1_tlast``, ``pix1_tuser``, ``pix1_tvalid``, ``pix1_tready``
     - north
     - Metal2
     - 4
     - x 869.28, 893.28, 944.16, 945.12
   * - ``scan_in[7:0]``
     - east
     - Metal3
     - 8
     - y 280.98 to 427.98
   * - ``scan_en``, ``rst_n``, ``test_mode``
     - east
     - Metal3
     - 3
     - y 358.26, 364.98, 412.02
   * - ``scan_out[7:0]``
     - east
     - Metal3
     - 8
     - y 409.50 to 422.94
   * - ``clk``
     - east
     - Metal3
     - 1
     - y 438.90
   * - ``reg_addr[11:0]``
     - east
     - Metal3
     - 12
     - y 450.66 to 471.66
   * - ``reg_rdata[31:0]``
     - east
     - Metal3
     - 32
     - y 457.38 to 506.10
   * - ``reg_wdata[31:0]``
     - east
     - Metal3
     - 32
     - y 480.90 to 540.54
   * - ``reg_write``, ``reg_rst_n``, ``reg_clk``, ``reg_ack``, ``reg_req``
     - east
     - Metal3
     - 5
     - y 509.46, 512.82, 515.34, 517.86, 518.70

The beam pins lie below the gap of the lower SRAM row and the pixel pins
above the gap of the upper row, both between x = 835.09 and 955.20 um. The
beam inputs go straight into flops and every functional output comes straight
from a flop, so the detector and the compositor can abut the block. ``clk``
enters 1.47 um below mid-height.

3 Supplies
==========

The block has one supply net, ``VDD``, and one ground net, ``VSS``, at
1.20 V typical (1.08 V at the slow corner and 1.32 V at the fast corner). The
SRAMs' ``VDD!`` and ``VDDARRAY!`` pins are on ``VDD`` and their ``VSS!`` pins
on ``VSS``, inside the block.

The supply pins are the block's vertical TopMetal1 straps, 2.2 um wide,
from y = 11.12 to 870.03 um on ``VDD`` and from y = 10.71 to 869.62 um on
``VSS``. Each net has a strap every 75.6 um and the two nets alternate
37.8 um apart, with 46 ``VDD`` straps (x = 85.68 to 3,487.68 um) and 46
``VSS`` straps (x = 47.88 to 3,449.88 um).

The chip's horizontal TopMetal2 straps cross the block's straps and connect
to them with vias at every crossing. The block's IR analysis feeds the grid
at exactly these crossings, for chip straps at a pitch of 100 um with the
first 50 um above the block's south edge. That gives each TopMetal1 strap a
feed point every 100 um, 414 on ``VDD`` and 414 on ``VSS``
(``signoff/chaves_mpr.feeds.toml``, written by ``make feeds``). The chip's
TopMetal2 grid must cross the block at that pitch or finer.

The static IR drop limit is 3% of the supply on each rail (36 mV at 1.20 V),
measured from those feed points to the cells, and the grid stays within the
technology LEF's DC current limits. The drop from the pads to the feed points
is the chip's and comes on top of the block's 3%.

4 Clocks
========

``clk`` (117.5 MHz) and ``reg_clk`` (50 MHz) are asynchronous to each other.
The block synchronizes every signal that crosses between them, so the chip
needs no phase relation between the two, and the block treats them as
asynchronous even where the chip derives both from one source. In scan shift
both clocks run at 25 MHz.

The block builds its own clock trees. Their insertion delays from the clock
pin to the clock pins of the registers and SRAMs are listed below for the
routed block of run R13, with each corner's extracted wires and without
derates. The
spread is the latest arrival less the earliest. The path skew is the largest
skew between two clock pins that a path joins, clock gates included.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - Clock
     - Corner
     - Earliest (ns)
     - Latest (ns)
     - Spread (ns)
     - Path skew (ns)
   * - ``clk``
     - slow
     - 1.724
     - 2.426
     - 0.702
     - 1.118
   * - ``clk``
     - typical
     - 1.093
     - 1.532
     - 0.439
     - 0.709
   * - ``clk``
     - fast
     - 0.729
     - 1.021
     - 0.292
     - 0.471
   * - ``reg_clk``
     - slow
     - 0.483
     - 0.513
     - 0.030
     - 0.447
   * - ``reg_clk``
     - typical
     - 0.302
     - 0.326
     - 0.024
     - 0.278
   * - ``reg_clk``
     - fast
     - 0.202
     - 0.218
     - 0.016
     - 0.186

The SRAM clock pins are among the earliest sinks of ``clk``, one clock gate
delay ahead of the bank registers that launch their inputs and capture their
read data, which adds hold margin at the SRAM inputs and setup margin on the
read path. The Chaves-MPR Block Specification, section 9.1, gives the
figures. The Liberty views carry the insertion delays in their arcs
(section 9.2), so a chip that times
the block from its Liberty must not add them again. ``make check-clock-tree``
prints these figures from ``build/pnr/final.odb``.

5 Resets
========

``rst_n`` and ``reg_rst_n`` are active low. Each is asserted asynchronously
and released through a two-flop synchronizer on its own clock, so the block
leaves reset on the second rising edge of that clock after the pin rises. The
clock must therefore run for the release to take effect. The two resets may
be asserted alone, at any time and in any order, and the chip need not time
their release in functional mode.

The effect of each reset asserted alone is given below (Chaves-MPR Block
Specification, section 3.3).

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
After the reset the block takes and drops beats until one carries
``beam_first``, so it realigns with a beamformer that kept streaming. The host
must program the configuration again after every core reset.

After a register-port reset alone, the fabric side waits until its
acknowledge synchronizer has sampled the core's acknowledge low before it
takes a new request, so a stale acknowledge is never taken for a new one. An
access in flight at that reset is covered with ``clk`` at 70 MHz or faster.
A read that meets a core reset still returns a whole word. What each port shows during and after each reset
is specified in the Chaves-MPR Interface Specification, section 7.

With ``test_mode`` high both synchronizers are bypassed and the reset pins
drive the flops directly. The reset pins must then be held high during shift.

6 Port Budgets
==============

The block's constraints give the chip the share of each period listed below,
outside the block, in and out. Every minimum delay is 0. The budgets count
from the mean clock arrival at the block's registers, not from the clock pin.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 15 15

   * - Ports
     - Clock
     - ``func`` (ns)
     - ``shift`` (ns)
     - Period ``func``, ``shift`` (ns)
   * - ``beam_valid``, ``beam_first``, ``beam_data``, ``beam_ready``
     - ``clk``
     - 3.8
     - 16
     - 8.51, 40
   * - ``pix0_*``, ``pix1_*``
     - ``clk``
     - 3.4
     - 16
     - 8.51, 40
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 3.404
     - 16
     - 8.51, 40
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 11
     - 16
     - 20, 40
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - 8.0
     - 16
     - 20, 40
   * - ``scan_en``
     - ``clk`` and ``reg_clk``
     - held at 0
     - 16
     - 40

In ``func`` the scan ports take 40% of their clock's period, the same share
as the tester's 16 of 40 ns in ``shift``. The setup uncertainty is 3% of each
period (0.256 and 0.6 ns in ``func``, 1.2 ns in ``shift``) and the hold
uncertainty 0.05 ns. The block assumes an ``sg13g2_buf_4`` driving each input
and 15 fF on each output. In ``func`` ``rst_n`` and ``reg_rst_n`` are bounded
by one period of their own clock, with no hold relation. In ``shift``, where
``test_mode`` takes them straight to the flops, they are timed on their own
clock like the other inputs, with the tester's 16 ns and a minimum delay of
0, so their recovery and removal are checked. ``test_mode`` selects the
mode (0 in ``func``, 1 in ``shift``) and must be static in each. ``scan_en``
is held at 0 in ``func``. In ``shift`` it switches between shift and capture,
so it is timed like a data input on the tester's 16 ns at both clocks. The
margins that the budgets leave inside the block are derived in the
Chaves-MPR Block Specification, section 8.3.

7 Register Port
===============

The register port connects to a controller across the die on ``reg_clk``. It
uses a four-phase handshake (``reg_req`` and ``reg_ack``), with
``reg_write``, ``reg_addr`` and ``reg_wdata`` held from the rise of
``reg_req`` until ``reg_ack`` rises, and ``reg_rdata`` valid while ``reg_ack``
is high. The controller has one access outstanding at a time and must wait for
``reg_ack`` rather than count cycles, because the request crosses to ``clk``
and back inside the block. An access takes about eight ``reg_clk`` cycles. The
protocol and the register map are specified in the Chaves-MPR Interface
Specification, sections 5 and 6.

8 Scan and SRAM Test
====================

The block is full scan with eight chains. The test ports and chains are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port or chain
     - Use
   * - ``scan_en``
     - 1 during shift. It is also the test enable of every clock gate.
   * - ``test_mode``
     - 1 during test. It bypasses both reset synchronizers.
   * - Chains 0 to 6
     - ``scan_in[6:0]`` to ``scan_out[6:0]``, clocked by ``clk``
   * - Chain 7
     - ``scan_in[7]`` to ``scan_out[7]``, clocked by ``reg_clk``

In a scan test both clocks run at 25 MHz (40 ns) and ``test_mode`` is held
at 1, while ``scan_en`` is 1 during shift and 0 during capture. No chain
crosses a clock domain. The chains are stitched after placement, so
``scan_out`` is tied low in the RTL and the synthesized netlist, and only the
routed netlist view carries the chains. In release 3.0 chains 0 to 6 hold
1,065 or 1,066 flops each and chain 7 holds 91, 7,552 flops in all, 120 of
them spare flops (sections 11.1 and 13.2). In functional use the chip must hold
``scan_en`` and ``test_mode`` at 0.

Inside the block ``scan_en`` drives the 7,552 scan flops and 169 clock gates
through a buffer tree built by place, with at most eight loads on each
buffer. Its setup and hold at the pin in ``shift`` are given in section 9.3.

Each SRAM writes on port A and reads on port B, and both port clocks are on
the ungated ``clk`` tree. The remaining macro pins are tied inside the block
as listed below (``rtl/mpr_sram_2p.v``), so none reaches the block's
boundary.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Macro pins
     - Tie
     - Reason
   * - ``A_DLY``, ``B_DLY``
     - 1
     - Value that the SRAM datasheet requires
   * - ``A_BIST_EN``, ``B_BIST_EN``
     - 0
     - Built-in self-test off
   * - ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``,
       ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM`` and the same pins of
       port B
     - 0
     - Unused while self-test is off
   * - ``A_REN``
     - 0
     - Port A only writes
   * - ``A_BM``
     - all 1
     - Every bit of a word is written
   * - ``B_WEN``, ``B_DIN``, ``B_BM``
     - 0
     - Port B only reads
   * - ``A_DOUT``
     - open
     - Port A is never read

The chip's memory test cannot reach the SRAMs. Their contents are exercised
only through the functional path and the scan chains around them.

9 Views
=======

``make views`` writes the views of the finished layout into ``build/views``,
from a clean checkout of the repository and the installed tools, and builds
the layout first where it is out of date. Each view and its use at the chip
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 28 34 20

   * - View
     - File
     - Content
     - Use
   * - GDS
     - ``chaves_mpr.gds``
     - Finished layout, top cell ``chaves_mpr``, with the cell and SRAM
       layouts merged
     - Chip assembly, DRC and LVS
   * - LEF
     - ``chaves_mpr.lef``
     - Abstract of class BLOCK, 3,522.72 by 880.74 um, with the 176 signal
       pins of section 2, ``VDD`` and ``VSS`` on the TopMetal1 straps of
       section 3, and Metal1 to TopMetal1 blocked over the whole outline
     - Chip floorplan and routing
   * - Liberty, ``func``
     - ``chaves_mpr_func_slow.lib``, ``chaves_mpr_func_typ.lib``,
       ``chaves_mpr_func_fast.lib``
     - Timing model of mode ``func`` at 1.08 V and 125 C, 1.20 V and 25 C,
       and 1.32 V and -40 C (the SRAMs' fast view is at -55 C)
     - Functional timing at the chip, setup at slow and hold at fast
   * - Liberty, ``shift``
     - ``chaves_mpr_shift_slow.lib``, ``chaves_mpr_shift_typ.lib``,
       ``chaves_mpr_shift_fast.lib``
     - Timing model of mode ``shift`` at the same corners
     - Scan timing at the chip
   * - Netlist
     - ``chaves_mpr.v``
     - Routed netlist with the scan chains stitched, filler cells left out
     - Flat timing and gate-level simulation
   * - SPEF
     - ``chaves_mpr_slow.spef``, ``chaves_mpr_typ.spef``,
       ``chaves_mpr_fast.spef``
     - Extracted parasitics of the routed netlist, with the wire capacitance
       scaled by 1.12, 1.00 and 0.88
     - Flat timing with the netlist
   * - SDC
     - ``chaves_mpr_func.sdc``, ``chaves_mpr_shift.sdc``
     - The block's constraints of each mode as plain SDC commands, without
       driving cells on the inputs
     - Flat timing, and the port budgets

9.1 Build
---------

``make views`` runs one layout session for each mode and corner, six in all,
and each session loads that corner's cell and SRAM libraries and no others.
With the slow libraries loaded beside the fast ones, the fast model took the
slow corner's least period of ``clk`` (7.88 ns in place of 3.27 ns). The
``func`` session of each corner extracts the routed wires and writes the SPEF,
which the ``shift`` session of that corner reads back, so both models rest on
one extraction. The slow sessions write each mode's SDC, and the slow ``func``
session also writes the LEF and the netlist. The GDS is a copy of the
finished layout's.

Each session reads the block's own constraints of its mode
(``constraints/views.sdc``), without the ``set_driving_cell`` lines, because
the timing model would otherwise count the driving cell of the clock port into
every arc. Extraction runs sign-off's extractor with the via resistances of
the technology LEF (20 ohm a cut from Via1 to Via4), and the nominal
extraction is then scaled to each corner like sign-off's own. The cell timing is the Liberty that
the layout flow reads.

9.2 Timing Models
-----------------

Each model is one cell, ``chaves_mpr``, in a library named after its mode and
corner (``chaves_mpr_func_slow`` and so on). The chip reads the ``func``
library of a corner for functional analysis and the ``shift`` library for
scan shift, never both at once. The inputs carry setup and hold arcs, the
outputs two clock-to-output arcs (the early one marked ``sdf_cond : "1'b1"``),
and the clock pins their minimum period and pulse width. ``test_mode`` is
held at the mode's value and carries no arcs. ``scan_en`` is held at 0 in
the ``func`` views and carries no arcs there, while the ``shift`` views give
it setup and hold arcs against both ``clk`` and ``reg_clk``. ``rst_n`` and
``reg_rst_n`` carry setup arcs but no hold arc in the ``func`` views, and
setup (recovery) and hold (removal) arcs in the ``shift`` views. Each is
timed against its own clock, and ``rst_n`` also against ``reg_clk``, since it
clears a reset synchronizer of the register port's fabric side.

The two modes give the same arcs within 1 ps on every port that both time,
except the resets, which ``test_mode`` takes straight to every flop in
``shift``.

The clock-to-output arcs are written without derates, while the setup and
hold arcs include the block's 5% derates on its inner paths. Clock
uncertainty is left to the chip. A chip that derates every cell and net by
5%, early and late, as the block's sign-off does, therefore times the
block's ports as the block itself does.

9.3 Port Timing of the Views
----------------------------

``make check-views`` (``checks/views.py`` with ``checks/views_ports.tcl``)
reads the views back and fails on any of the following: a missing view, a
warning or error about the block when the LEF and a Liberty view are linked
under a wrapper top, a LEF pin off its edge or layer or unlike the layout's,
a supply pin off the TopMetal1 straps, a LEF shape on TopVia2 or TopMetal2,
or a model that differs from the flat block. The comparison times every port
of the wrapper with the Liberty view and the same port of the routed netlist
with the corner's SPEF, each in a session of its own. Both clocks have no
slew at their pins, each port has no delay outside the block and is timed
against the edge at its own clock pin, outputs carry 15 fF, and cells and
nets are derated by 5%. Every port time must agree within 10 ps, and the
model's least period of ``clk`` within 20 ps of the flat block's.

The worst port times of mode ``func`` in run R13 are listed below as
model / flat, in ns. Setup and hold are the times before and after the clock
edge at the block's pin, and the clock-to-output times count from that edge.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Ports
     - Time
     - Slow
     - Typical
     - Fast
   * - Beam inputs
     - setup
     - -0.719 / -0.719
     - -0.484 / -0.484
     - -0.354 / -0.354
   * - Beam inputs
     - hold
     - 1.741 / 1.741
     - 1.117 / 1.117
     - 0.756 / 0.756
   * - ``beam_ready``
     - late
     - 3.083 / 3.082
     - 1.944 / 1.944
     - 1.293 / 1.293
   * - ``beam_ready``
     - early
     - 2.771 / 2.771
     - 1.747 / 1.747
     - 1.163 / 1.163
   * - ``pix0_tready``, ``pix1_tready``
     - setup
     - 0.657 / 0.657
     - 0.337 / 0.337
     - 0.181 / 0.181
   * - ``pix0_tready``, ``pix1_tready``
     - hold
     - 1.786 / 1.786
     - 1.138 / 1.138
     - 0.769 / 0.769
   * - Pixel outputs
     - late
     - 3.071 / 3.070
     - 1.932 / 1.932
     - 1.284 / 1.284
   * - Pixel outputs
     - early
     - 2.588 / 2.588
     - 1.627 / 1.627
     - 1.083 / 1.083
   * - Register inputs
     - setup
     - 0.508 / 0.508
     - 0.304 / 0.304
     - 0.197 / 0.197
   * - Register inputs
     - hold
     - 0.166 / 0.166
     - 0.108 / 0.108
     - 0.076 / 0.076
   * - Register outputs
     - late
     - 1.153 / 1.152
     - 0.715 / 0.715
     - 0.467 / 0.467
   * - Register outputs
     - early
     - 0.916 / 0.916
     - 0.573 / 0.573
     - 0.380 / 0.380
   * - ``scan_in[6:0]``
     - setup
     - -1.226 / -1.226
     - -0.805 / -0.805
     - -0.544 / -0.544
   * - ``scan_in[6:0]``
     - hold
     - 1.889 / 1.889
     - 1.192 / 1.192
     - 0.809 / 0.809
   * - ``scan_out[6:0]``
     - late
     - 3.409 / 3.408
     - 2.113 / 2.112
     - 1.379 / 1.379
   * - ``scan_out[6:0]``
     - early
     - 2.803 / 2.805
     - 1.754 / 1.754
     - 1.160 / 1.160
   * - ``scan_in[7]``
     - setup
     - 0.004 / 0.004
     - -0.004 / -0.004
     - -0.014 / -0.014
   * - ``scan_in[7]``
     - hold
     - 0.160 / 0.160
     - 0.104 / 0.104
     - 0.076 / 0.076
   * - ``scan_out[7]``
     - late
     - 1.132 / 1.131
     - 0.711 / 0.711
     - 0.475 / 0.474
   * - ``scan_out[7]``
     - early
     - 1.014 / 1.014
     - 0.638 / 0.638
     - 0.426 / 0.426
   * - ``rst_n``
     - setup
     - -1.693 / -1.693
     - -1.078 / -1.078
     - -0.725 / -0.725
   * - ``reg_rst_n``
     - setup
     - 0.014 / 0.014
     - -0.003 / -0.003
     - -0.010 / -0.010

The largest difference is 1.9 ps in either mode, over the 172 ports timed in
``func`` and the 173 timed in ``shift``, at the slow corner (run R13). The
figures for every port, mode and corner are written to
``build/checks/views/port_timing.csv``.

The beam inputs and ``scan_in[6:0]`` need data held up to 1.89 ns past the
clock edge at the block's pin at the slow corner, because the ``clk`` tree
delays the registers behind them by 1.7 to 2.4 ns (section 4). The chip meets
this when its own tree allows for the insertion delay that the models carry.

The requirement at the ``scan_en`` pin in ``shift`` is listed below, in ns.
The check times ``scan_en`` against ``clk`` only, so its figures are given
as model / flat, and those against ``reg_clk`` are the arcs of the
``shift`` Liberty views alone.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Clock
     - Time
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - setup
     - 1.315 / 1.315
     - 0.751 / 0.751
     - 0.439 / 0.439
   * - ``clk``
     - hold
     - 1.330 / 1.330
     - 0.822 / 0.822
     - 0.538 / 0.538
   * - ``reg_clk``
     - setup
     - 1.300
     - 0.807
     - 0.526
   * - ``reg_clk``
     - hold
     - -0.710
     - -0.439
     - -0.284

The ``scan_en`` tree is shorter than the ``clk`` insertion, so ``scan_en``
must be held for 1.33 ns past the ``clk`` edge at the block's pin at the slow
corner. Against ``reg_clk``, whose tree is shorter than that of
``scan_en``, no hold time is needed.

10 Release 1.2
==============

This section describes release 1.2 as built at its release commit
(dcd44fd). Release 1.2 is the revision 2 block. It adds the read-only register
``LINES_OUT`` to each plane block, at 0x111 and 0x211, and ``ID`` reads
0x4D505202. The register and its behaviour at the edges of a frame are
specified in the Chaves-MPR Interface Specification, sections 6.1, 6.2, 7
and 8. Software that checks ``ID`` for revision 1 must accept revision 2.

The change was made as an ECO on the routed layout of release 1.1, so the
ports, the outline, the pin shapes and their order, the supply straps and
the SRAM placement are those of release 1.1. The release 1.2 abstract has
the same 178 pins and size as that of release 1.1, by ``make VARIANT=eco
check-eco-pins``, and sign-off's ``frozen`` check finds the ports, pins, pin
order, outline and the place of every start cell unchanged. A chip
floorplan made for release 1.1 takes release 1.2 unchanged, and only the
GDS, the netlist, the SPEF and the Liberty views are new.

10.1 Timing Views
-----------------

The counters add loads at the stream registers and at the ``tready``
inputs, and their flops hang from new clock leaves one buffer below the
tree of release 1.1. The arcs of the ``func`` views that changed by more
than 20 ps at the slow or the fast corner are listed below, as
``tools/view_changes.py`` reads them from the views of the two releases
(run R15). A positive change makes the block slower or asks more of the
chip. Every other arc, ``scan_en``'s included, changed by less than 20 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - Port
     - Arc
     - Slow, 1.1
     - Slow, 1.2
     - Fast, change
   * - ``pix0_tready``
     - setup against ``clk``
     - -0.189 ns
     - 0.001 ns
     - +0.046 ns
   * - ``pix0_tready``
     - hold against ``clk``
     - 2.061 ns
     - 1.986 ns
     - -0.032 ns
   * - ``pix1_tready``
     - setup against ``clk``
     - 0.392 ns
     - 0.455 ns
     - +0.023 ns
   * - ``pix0_tlast``, ``pix0_tuser``
     - ``clk`` to output, rising
     - 4.090 ns
     - 4.235, 4.219 ns
     - +0.050, +0.043 ns
   * - ``pix1_tlast``, ``pix1_tuser``
     - ``clk`` to output, rising
     - 4.169, 4.168 ns
     - 4.243, 4.246 ns
     - +0.026, +0.027 ns
   * - ``pix0_tvalid``, ``pix1_tvalid``
     - ``clk`` to output, rising
     - 3.728, 4.250 ns
     - 3.801, 4.337 ns
     - +0.028, +0.033 ns
   * - ``clk``
     - latest insertion (``max_clock_tree_path``)
     - 2.487 ns
     - 2.668 ns
     - +0.074 ns

The port budgets of section 6 still hold with these arcs, as sign-off's
slack check on the release 1.2 layout shows. In the ``shift`` views the setup
time of ``rst_n`` against ``clk`` grows by 0.41 ns at the slow corner (3.004
to 3.418 ns), because the new flops sit at the end of the core reset tree.

11 Release 2.0
==============

Release 2.0 is a new base-layer revision of the release 1.2 block. Its
function, register map and ``ID`` (0x4D505202) are those of release 1.2, and
every cycle at the ports in ``func`` is the same. It has a layout of its own
in the same outline, with the same pin table, pin shapes and SRAM block, and
it carries spare cells for later fixes in the metal layers alone (Chaves-MPR
Block Specification, section 13). ``make check-pins`` holds its abstract to
the pin table and the outline: 176 signal pins at their table places on
their table layers, VDD and VSS, and the size of 3,522.72 by 880.74 um, the
same as release 1.2's. A chip floorplan made for release 1.2 takes release
2.0 unchanged in ``func``, and the GDS, the netlist, the SPEF, the SDC and
the Liberty views are new.

11.1 Scan
---------

Release 2.0 is a drop-in for release 1.2 in ``func`` only. The spare flops
and the four new flops of each plane's line counter sit on the scan chains,
which were stitched again by place, so every chain is longer. Test patterns must be generated again from the release 2.0
netlist (``build/views/chaves_mpr.v``). The chain lengths are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Chain
     - Release 1.2
     - Release 2.0
     - Spare flops in 2.0
   * - 0 to 5 (``clk``)
     - 1,043 each
     - 1,065 each
     - 33, 0, 37, 0, 0, 19
   * - 6 (``clk``)
     - 1,069
     - 1,065
     - 27
   * - 7 (``reg_clk``)
     - 83
     - 87
     - 4
   * - All
     - 7,410
     - 7,542
     - 120

The spare flops are clocked through spare clock gates, each held closed in
``func`` by a hold flop of its own group (Chaves-MPR Block Specification,
section 13.4), so in ``func`` they hold 0 from the core reset (``reg_rst_n``
for the four on chain 7) and never switch. In ``shift`` ``scan_en`` opens
their gates and they shift with their chains, as the scan flush on the
finished netlist shows (``make scan-flush-final``). In a capture cycle, a
spare gate whose hold flop holds a 1 passes one edge and its flops load 0,
while a gate whose hold flop holds a 0 stays closed and its flops keep the
values shifted in. Patterns generated from the release 2.0 netlist follow
this from the netlist itself. Before the first reset a four-state simulation
shows the spare gates' outputs unknown; the gate-level benches reset the
block first.

11.2 Clocks
-----------

The clock trees of release 2.0 are new. Two buffers between the ``clk`` pin
and the tree hold the clock arrival at the pixel port registers to that of
release 1.1, so that a chip clock balanced against the block's insertion
delay stays balanced. The bank registers and clock gates stand on the
macros' pin side and the bank leaves are balanced (Chaves-MPR Block
Specification, section 9.1). The insertion delays of the routed block of run
R22, measured as in section 4, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - Clock
     - Corner
     - Earliest (ns)
     - Latest (ns)
     - Spread (ns)
     - Path skew (ns)
   * - ``clk``
     - slow
     - 1.988
     - 2.649
     - 0.661
     - 0.984
   * - ``clk``
     - typical
     - 1.284
     - 1.715
     - 0.431
     - 0.619
   * - ``clk``
     - fast
     - 0.891
     - 1.178
     - 0.287
     - 0.413
   * - ``reg_clk``
     - slow
     - 0.373
     - 0.518
     - 0.145
     - 0.336
   * - ``reg_clk``
     - typical
     - 0.231
     - 0.328
     - 0.097
     - 0.207
   * - ``reg_clk``
     - fast
     - 0.153
     - 0.219
     - 0.066
     - 0.137

The earliest ``clk`` sinks are again the SRAM clock pins. The spread is 0.04
ns narrower than release 1.1's at the slow corner and 0.22 ns narrower than
release 1.2's 0.88 ns.

11.3 Timing Views
-----------------

The port arcs of the ``func`` views changed against those of releases 1.1
and 1.2, because the layout and its trees are new. The largest change over
each arc's table at the slow and the fast corner, as ``tools/view_changes.py``
reads them from the views, is listed below for the pixel ports. A positive
change makes the block slower or asks more of the chip.

.. list-table::
   :header-rows: 1
   :widths: 26 22 13 13 13 13

   * - Ports
     - Arc
     - Slow, against 1.1
     - Fast, against 1.1
     - Slow, against 1.2
     - Fast, against 1.2
   * - ``pix0_tready``
     - setup against ``clk``
     - +0.240 ns
     - +0.113 ns
     - -0.101 ns
     - +0.067 ns
   * - ``pix0_tready``
     - hold against ``clk``
     - -0.227 ns
     - -0.101 ns
     - -0.160 ns
     - +0.072 ns
   * - ``pix1_tready``
     - setup against ``clk``
     - +0.278 ns
     - +0.114 ns
     - +0.215 ns
     - +0.090 ns
   * - ``pix1_tready``
     - hold against ``clk``
     - +0.171 ns
     - +0.126 ns
     - +0.180 ns
     - +0.123 ns
   * - ``pix0_tdata``, ``pix0_tlast``, ``pix0_tuser``, ``pix0_tvalid``
     - ``clk`` to output, rising
     - -0.188 to +0.087 ns
     - +0.072 to +0.111 ns
     - -0.300 to +0.080 ns
     - -0.100 to +0.108 ns
   * - ``pix1_tdata``, ``pix1_tlast``, ``pix1_tuser``, ``pix1_tvalid``
     - ``clk`` to output, rising
     - -0.227 to -0.114 ns
     - -0.073 to +0.095 ns
     - -0.304 to -0.129 ns
     - -0.100 to +0.089 ns

The release 2.0 flow aimed at release 1.1's arcs within 0.03 ns and did not
reach it. The release 2.0 candidate of 211553a moved the ``pix0_tready``
setup arc by +0.816 ns, because its ``tready`` also opened the line
counter's clock gate; release 2.0 takes ``tready`` into the FIFO control and
one flop only, and the change fell to +0.240 ns. What is left is the FIFO
count path behind ``tready``, the same logic as release 1.1's mapped into
other gates, and the clock-to-output arcs moved with the new tree's arrivals
at the stream registers, bit by bit (Chaves-MPR Design Review, section 8,
finding F6, and the run records of release 2.0).

The port budgets of section 6 hold with these arcs, as sign-off's slack
check on the release 2.0 layout shows. A chip that closed its timing on the
release 1.2 views must time the block again with the release 2.0 views.

12 Release 2.1
==============

Release 2.1 is a metal-only revision of release 2.0 (Chaves-MPR Block
Specification, section 15). Every base layer is that of release 2.0, and the
change is made with spare cells in the metal layers. A chip that has taken
release 2.0 takes release 2.1 in place of it with new metal masks, and the
pins, the outline and the abstract are unchanged.

12.1 Function
-------------

``ID`` reads 0x4D505203, revision 3 of the block. Bit 16 of each plane's
``LINES_OUT`` is set while a frame of that plane has started and its first
pixel has not left the stream. In releases 1.2 and 2.0 the first pixel of
the frame before could clear it while the new frame still waited (finding V7
of the release 1.2 review). Host software that reads bit 16 to tell that a
new frame waits reads it as before. Software that tells a release by ``ID``
must take revision 3. Every other register, every port and every cycle at
the ports in ``func`` are those of release 2.0 (Chaves-MPR Interface
Specification, sections 6.1, 6.2, 7 and 8).

12.2 Layout and Masks
---------------------

The masks that change against release 2.0 are Metal1 to Metal5 and Via1 to
Via4, as ``make VARIANT=eco check-masks`` reads them from the two
GDS files. New wires lie on Metal1 to Metal4, and Metal5 and Via4 change only
where 2.0 wires of the rerouted nets are taken away. TopVia1, TopMetal1, the
SRAM macros and every base layer are those of release 2.0. The abstract
equals release 2.0's line for line (``make VARIANT=eco check-lef``), and
``make VARIANT=eco check-pins`` holds it to the pin table and the outline of
3,522.72 by 880.74 um. The scan chains keep their lengths and order.

12.3 Timing Views
-----------------

The Liberty views of release 2.1 were compared with release 2.0's by
``tools/view_changes.py``, arc table by arc table. In ``func`` no table moved
by more than 3.2 ps (``pix1_tvalid`` clock to output at the slow corner), and
in ``shift`` none by more than 7.4 ps (the setup of ``rst_n`` against ``clk``
at the slow corner). A chip that closed its timing on the release 2.0 views
keeps at least the margins that it had, less these amounts, and should time
the block with the release 2.1 views. The SPEF, the netlist and the GDS are
new.

13 Release 3.0
==============

Release 3.0 has a new layout of the release 2.1 function with the reset and
register-port mends of the Chaves-MPR Block Specification, section 16. It
keeps the outline of 3,522.72 by 880.74 um, the pin table and the SRAM
block, so the abstract's pins stand where release 2.0's and 2.1's do, and
every mask is new.

13.1 Function
-------------

``ID`` still reads 0x4D505203. Host software sees three changes, each of
which removes an outcome that the specifications did not allow (Chaves-MPR
Interface Specification, sections 6.2 and 7).

- A plane enabled with no commit since power-up or a core reset starts no
  frame. Software that relied on an old frame's geometry surviving a core
  reset must commit again, as the specifications require.
- A register request that meets a core reset is answered only after the
  core has performed it on the reset values, and ``reg_ack`` never rises
  while ``rst_n`` is low.
- After a register-port reset the first request is taken at the earliest at
  the fifth ``reg_clk`` edge after ``reg_rst_n`` rises, two edges later than
  in release 2.1, once the core's acknowledge has been seen low.

13.2 Scan
---------

Each walker's working geometry, 400 flops, now takes the core reset, and
the fabric side of the register port has four new flops on ``reg_clk``. The
chains are stitched anew by location, so their lengths and order change, and
test patterns must be generated again from the release 3.0 netlist.

13.3 Timing Views
-----------------

In the ``shift`` views ``rst_n`` and ``reg_rst_n`` now carry recovery and
removal arcs (section 9.2). The largest value of each such table in the
views of run R28 is listed below, in ns.

.. list-table::
   :header-rows: 1
   :widths: 20 14 22 14 14 14

   * - Pin
     - Clock
     - Arc
     - Slow
     - Typical
     - Fast
   * - ``rst_n``
     - ``clk``
     - setup (recovery)
     - 5.601
     - 3.373
     - 2.059
   * - ``rst_n``
     - ``clk``
     - hold (removal)
     - 2.244
     - 1.519
     - 1.084
   * - ``rst_n``
     - ``reg_clk``
     - setup (recovery)
     - 0.730
     - 0.470
     - 0.293
   * - ``rst_n``
     - ``reg_clk``
     - hold (removal)
     - 0.492
     - 0.407
     - 0.327
   * - ``reg_rst_n``
     - ``reg_clk``
     - setup (recovery)
     - 1.405
     - 0.898
     - 0.595
   * - ``reg_rst_n``
     - ``reg_clk``
     - hold (removal)
     - 0.619
     - 0.495
     - 0.392

The Liberty views of run R28 were compared with release 2.0's, which
release 2.1's match within 3.2 ps in ``func`` and 7.4 ps in ``shift``
(section 12.3), by ``tools/view_changes.py``, which gives for each arc the
table entry that moved most. The largest changes in ``func`` at the slow
corner are listed below, in ns.

.. list-table::
   :header-rows: 1
   :widths: 26 24 16 16

   * - Pin
     - Arc
     - Release 2.0
     - Run R28
   * - ``beam_valid``
     - setup
     - -0.128
     - 0.922
   * - ``pix0_tready``
     - setup
     - 0.126
     - 0.754
   * - ``beam_valid``
     - hold
     - 1.108
     - 0.600
   * - ``pix1_tready``
     - setup
     - 0.224
     - -0.227
   * - ``scan_out[2]``
     - clock to output
     - 4.500
     - 4.867
   * - ``beam_ready``
     - clock to output
     - 3.940
     - 4.285
   * - ``pix0_tdata[1]``
     - clock to output
     - 4.089
     - 3.922

Every arc stays within the port budgets of section 6, which sign-off checks,
but a chip that closed its timing on the release 2.0 or 2.1 views must time
the block again with the new views. The ``pix0_tready`` path ends at the
output FIFO's count through a gate that synthesis gave its smallest drive
for five loads (run R28's layout, read with the layout tool's timer).
