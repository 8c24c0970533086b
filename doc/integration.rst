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
toward the display compositor. The die is 3,565.92 by 892.08 um, as derived
in the Chaves-MPR Block Specification, section 8.1.
The block contains eight ``RM_IHPSG13_2P_512x16_c2_bm_bist`` SRAMs at its west
end.

The block uses Metal1 to Metal5 for its signals and Metal5 and TopMetal1 for
its grid. TopMetal2 belongs to the chip, which may route across the whole
block on it.

2 Views
=======

The views describe the finished layout and are written to ``build/views`` by
``make views``, from a clean checkout of the repository and the installed
tools. The layout is built first where it is out of date. Each view and its
use at the chip are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 26 38 20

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
     - Abstract of class BLOCK, 3,565.92 by 892.08 um. The 176 signal pins
       are on Metal2 and Metal3 at the edges, ``VDD`` and ``VSS`` on the
       TopMetal1 straps. Metal1 to TopMetal1 are blocked over the whole
       outline.
     - Chip floorplan and routing
   * - Liberty, slow
     - ``chaves_mpr_slow.lib``
     - Timing model at 1.08 V and 125 C
     - Setup at the chip
   * - Liberty, typical
     - ``chaves_mpr_typ.lib``
     - Timing model at 1.20 V and 25 C
     - Typical timing
   * - Liberty, fast
     - ``chaves_mpr_fast.lib``
     - Timing model at 1.32 V and -40 C (the SRAMs' fast view is at -55 C)
     - Hold at the chip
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
     - ``chaves_mpr.sdc``
     - Constraints of mode ``func`` as plain SDC commands, without driving
       cells on the inputs
     - Flat timing, and the port budgets

2.1 Build
---------

``make views`` runs one layout session for each corner, and each session
loads that corner's cell and SRAM libraries and no others. With the slow
libraries loaded beside the fast ones, the fast model took the slow corner's
minimum period (7.60 ns in place of 3.31 ns). The slow session also writes
the LEF, the netlist and the SDC. The GDS is a copy of the finished layout's.

The constraints are the block's own in mode ``func``, read without the
``set_driving_cell`` lines, because the timing model would otherwise count
the driving cell of the clock port into every arc. Extraction uses the via
resistances of the technology LEF (20 ohm a cut from Via1 to Via4), as
sign-off does. The nominal extraction is then scaled to each corner like
sign-off's own.

2.2 Timing Models
-----------------

Each model is one cell, ``chaves_mpr``, with setup and hold arcs on the
inputs, clock-to-output arcs on the outputs and the insertion delay of both
clock trees. The models cover mode ``func`` only. ``scan_en`` and
``test_mode`` are held at 0 and carry no arcs, and ``rst_n`` and
``reg_rst_n`` carry a setup arc from the bound on their release but no hold
arc. Each output has two arcs from its clock, and the early one is marked
``sdf_cond : "1'b1"``.

The clock-to-output arcs are written without derates, while the setup and
hold arcs include the block's 5% derates on its inner paths. Clock
uncertainty is left to the chip. A chip that derates every cell and net by
5%, early and late, as the block's sign-off does, therefore times the
block's ports as the block itself does.

The views were read back in OpenROAD in a top that contains ``chaves_mpr``
from its LEF and Liberty alone, with the chip's 5% derates. The table below
compares that top with the block's own timing (the netlist with the SPEF of
the corner). The clock has zero slew at the port, the output has a 15 fF
load, and times are counted from the clock edge at the block's ``clk`` pin.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``pix0_tdata[0]`` late clock-to-output (ns), block / model
     - ``pix0_tdata[0]`` early clock-to-output (ns), block / model
     - ``beam_data[0]`` setup (ns), block / model
     - ``beam_data[0]`` hold (ns), block / model
   * - Slow
     - 2.795 / 2.796
     - 2.470 / 2.470
     - -0.802 / -0.802
     - 1.229 / 1.229
   * - Typical
     - 1.801 / 1.801
     - 1.584 / 1.584
     - -0.545 / -0.545
     - 0.821 / 0.821
   * - Fast
     - 1.232 / 1.233
     - 1.078 / 1.078
     - -0.398 / -0.398
     - 0.578 / 0.578

The beam inputs need data held about 1.2 ns past the clock edge at the slow
corner, because the block's clock tree delays its registers by 1.2 to 2.3 ns.
The chip meets this when its own tree allows for the insertion delay of the
models.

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
and only the routed netlist view carries the chains. Chains 0 to 6 hold 1,097
or 1,098 flops each and chain 7 holds 83, 7,768 flops in all. In functional
use the chip must hold ``scan_en`` and ``test_mode`` at 0.

The SRAMs' built-in self-test inputs are tied inactive inside the block and
are not brought to its boundary, so the chip's memory test cannot reach them.
