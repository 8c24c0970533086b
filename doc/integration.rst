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
Its outline is 4:1, with the long edges south, toward the detector, and north,
toward the display compositor. The planned size is about 3,350 by 840 um.
The outline is derived in the Chaves-MPR Block Specification, section 8.1, and
is fixed at the first synthesis, when these notes will give the final figure.
The block contains eight ``RM_IHPSG13_2P_512x16_c2_bm_bist`` SRAMs at its west
end.

The block uses Metal1 to Metal5 for its signals and Metal5 and TopMetal1 for
its grid. TopMetal2 belongs to the chip, which may route across the whole
block on it.

2 Views
=======

The views below are built by ``make`` from a clean checkout of the repository
and the installed tools. None is built at this stage, so every row is planned,
and the file names are the planned ones.

.. list-table::
   :header-rows: 1
   :widths: 18 36 32 14

   * - View
     - File
     - Content
     - State
   * - GDS
     - ``build/views/chaves_mpr.gds``
     - Layout with the SRAMs merged
     - planned
   * - LEF
     - ``build/views/chaves_mpr.lef``
     - Abstract with signal pins, supply straps and obstructions up to
       TopMetal1
     - planned
   * - Liberty, slow
     - ``build/views/chaves_mpr_slow.lib``
     - 1.08 V, 125 C, slow corner
     - planned
   * - Liberty, fast
     - ``build/views/chaves_mpr_fast.lib``
     - 1.32 V, fast corner
     - planned
   * - Netlist
     - ``build/views/chaves_mpr.v``
     - Routed netlist with the scan chains stitched
     - planned
   * - SPEF
     - ``build/views/chaves_mpr_max.spef``, ``build/views/chaves_mpr_min.spef``
     - Maximum RC for the slow corner, minimum RC for the fast corner
     - planned
   * - SDC
     - ``constraints/chaves_mpr.sdc``
     - Modes ``func`` and ``shift``
     - planned

Each Liberty view is written in a session of its own corner, from constraints
without the driving-cell lines, so no timing arc includes a driver at the
block's clock port. Figures that rest on the SRAM's abstract or on a model
with only a typical view are marked as estimates where the views are
released.

3 Supplies
==========

The block has one supply net, ``VDD``, and one ground net, ``VSS``, at
1.20 V typical (1.08 V at the slow corner and 1.32 V at the fast corner). The
SRAMs' ``VDD!`` and ``VDDARRAY!`` pins are on ``VDD`` and their ``VSS!`` pins
on ``VSS``, inside the block.

The block's supply pins are its vertical TopMetal1 straps. The chip's
horizontal TopMetal2 straps cross them and connect to them with vias at every
crossing, and these crossings are the feed points of the block's IR analysis.
The block's TopMetal1 straps are 2.2 um wide at a pitch of 75.6 um, VDD and
VSS alternating. The analysis assumes the chip's horizontal TopMetal2 straps
at a pitch of 100 um, the first 50 um above the die's lower edge, so each
TopMetal1 strap has a feed point every 100 um. The chip's TopMetal2 grid must
cross the block at that pitch or finer. ``signoff/feeds.py`` writes these
feed points from the finished layout (``make feeds``).

The static IR drop limit is 3% of the supply on each rail (36 mV at 1.20 V),
and the grid must stay within the technology LEF's DC current limits. The 3%
is the block's whole budget, from its feed points to its cells. In the chip
the drop from the pads to the feed points adds to it, so the chip must budget
its own drop on top of the block's 3%.

4 Pins
======

The signal pins sit on three sides of the block, as listed below. The west
edge, behind the SRAMs, has no pins.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Edge
     - Ports
     - Placement
   * - South
     - ``beam_valid``, ``beam_ready``, ``beam_data``, ``beam_first``
     - Below the gap in the lower row of SRAMs, facing the detector
   * - North
     - ``pix0_*``, ``pix1_*``
     - Above the gap in the upper row of SRAMs, facing the compositor
   * - East
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``reg_*``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk`` near mid-height, the others around it

Every functional output comes straight from a flop, and the beam
inputs go straight into flops, so the detector and the compositor can abut
the block. The port budgets that the chip may use outside the block are given
in the Chaves-MPR Block Specification, section 11, and the margins they leave
inside the block in its section 8.3.

5 Clocks and Resets
===================

``clk`` (117.5 MHz) and ``reg_clk`` (50 MHz) are asynchronous to each other.
The block synchronizes every signal that crosses between them, so the chip
needs no phase relation between the two. If the chip derives both from one
source, the block still treats them as asynchronous. The block builds its own
clock trees, and the Liberty views carry their insertion delay. In scan shift
both clocks run at 25 MHz.

``rst_n`` and ``reg_rst_n`` are active low. Each is asserted asynchronously and
released through a two-flop synchronizer on its own clock, so the chip need not
time their release in functional mode. They may be asserted alone, in any
order. A core reset alone stops both pixel streams and the beam input and
clears the configuration, which the host must then program again. What each
reset does is given in the Chaves-MPR Block Specification, section 3.3. With
``test_mode`` high both synchronizers are bypassed, and the reset pins must
then be held high during shift.

6 Register Port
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

7 Scan
======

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

In shift both clocks run at 25 MHz (40 ns), with ``scan_en`` and
``test_mode`` at 1, and each port has 16 ns of the period outside the block,
in and out. No chain crosses a clock domain. The chains are stitched after
placement, so ``scan_out`` is tied low in the RTL and the synthesized netlist,
and only the routed netlist view carries the chains. Their lengths will be
given with that view. In functional use the chip must hold ``scan_en`` and
``test_mode`` at 0.

The SRAMs' built-in self-test inputs are tied inactive inside the block and
are not brought to its boundary, so the chip's memory test cannot reach them.
