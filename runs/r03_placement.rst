.. ============================================================================
.. r03_placement.rst
.. First placement at QUEUE_DEPTH 8
.. ============================================================================

============================
R3: First Placement, Depth 8
============================

R3 ran ``make place`` at commit 45cdad0 on the R2 netlist: floorplan with the
scan flops swapped in, tap cells and grid, timing-driven global placement,
design repair and detailed placement, all at 4 threads. The placer and repair
read the constraints in the flow mode, with ``scan_en`` and ``test_mode`` left
free, and the reports read them again in ``func`` and ``shift``. Clocks are
ideal, so hold is only indicative. The scan chains were not yet stitched (scan
data pins tied low).

Floorplan
=========

The die came out at 3,257.76 by 812.70 um with the core 10 um inside it, and
the cells with scan flops (624,986 um2) and the macros (707,853 um2) fill
52.1% of the core by the floorplan's own count. The floorplan check counts
51.8% at the start and 53.7% after repair, since it takes the synthesized
cells from the placed database, where repair has resized some of them. The eight macros form
two rows at the west end with a 177.13 um channel and a 120.11 um gap between
the second and third macro of each row. The picture is ``placed.png``.

Timing
======

No path misses the clock, so no RTL change followed this run. The worst
paths at the slow corner are listed below.

.. list-table::
   :header-rows: 1

   * - Mode and group
     - Worst slack (ns)
     - Path
   * - ``func``, clk
     - +0.937
     - ``u_crossbar.corner_sideband[17]`` to ``u_trilinear.range_values[46]``
   * - ``func``, clk
     - +1.092
     - mapper divider, stage 4 divisor to stage 5 quotient
   * - ``func``, reg_clk
     - +7.818
     - ``reg_req`` to ``u_reg_port.req_level_q``
   * - ``func``, crossings
     - +1.942
     - ``u_reg_port.addr_q[4]`` to ``u_regs.read_data_q[3]``
   * - ``func``, recovery
     - +3.858
     - core reset synchronizer to ``u_pixel_out0.count``
   * - ``shift``, all clocks
     - +19.929
     - port paths on the 16 ns tester budget
   * - hold, ideal clocks
     - -0.503
     - SRAM write address registers to the macros' port A pins

The hold misses are the SRAMs' hold requirement on their address pins with
no clock tree and no hold repair yet. They are left to the clock tree and
repair stages.

The eight read paths from ``B_DOUT`` to the capture flops have 1.226 to
1.227 ns of slack each, with an arrival of 6.70 ns after ``B_CLK`` and 0.33 ns
of setup. The specification budgets 1.1 ns for wire and skew on that path, and
the capture flops stand at most 19.4 um from their bank's pins with nothing
between. These paths have no clock skew yet, which the clock tree must keep
small (the bank and its registers share a branch).

Pin gaps and congestion
=======================

The gaps hold only their fenced cells. Their density after placement was:

.. list-table::
   :header-rows: 1

   * - Gap
     - Cells
     - Cell area (um2)
     - Density
   * - Beam input (south)
     - 87
     - 4,400
     - 14.3%
   * - Pixel outputs (north)
     - 46
     - 2,478
     - 8.1%

A global route of the placed DEF on Metal2 to Metal5 with the flow's layer
adjustments (0.65, 0.5, 0.15) ended with no overflow, 8.6% of the routing
resource used and 2.16 m of wire. ``placed_congestion.png`` is the congestion
map of that route, drawn by ``scripts/heatmap.py`` from the router's dump: the
macros read full, the busiest area is the channel centre where the crossbar,
interpolator and arbiter sit, at up to 97% of a tile.

Checks
======

Early sign-off on the placed DEF passed lock, sdc, constrained and exceptions
in both modes (SIGNOFF PARTIAL, the best an early run gives). The floorplan
check script passed every item. Not checked in this run: routing, antennas,
the clock tree, hold with propagated clocks, IR drop and power.
