.. ============================================================================
.. r04_full_pass.rst
.. First full pass and whole sign-off run
.. ============================================================================

======================================
R4: First Full Pass and Whole Sign-off
======================================

R4 rebuilt the block from a clean checkout of commit fc907b4 with ``make``
(synthesis, floorplan with scan flops, placement with the chains stitched,
clock trees, repair at both corners, routing, fill and GDS) in about four
minutes at four threads, and then ran the whole sign-off command on it with
``--record`` at ten cores. The run took 12.5 minutes and ended with::

    SIGNOFF PASS chaves_mpr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The checkout lay outside the project's usual folder, so the lock check found
no locked files beside it and printed N/A. The lock check alone, run in the
project's folder on the same commit, passed 2 of 2 items. The verdict lines
are kept in ``r04_signoff.txt`` and the recorded figures in ``signoff.csv``.
The later commits up to the README's change only move the layout tool's own
commands behind procs and add make targets, and the final DEF they build is
byte for byte the one of R4.

Stages
======

Scan. Eight chains were stitched by location after global placement: chains
0 to 6 on ``clk`` with 825 or 826 flops each and chain 7 on ``reg_clk`` with
83. The flush test (``make scan-flush``) shifted every chain's pattern back
after exactly its length, and it failed on three scratch faults (a cut scan
connection, a bypassed flop and a flop moved to the other clock).

Clock trees. The tree builder first put the SRAMs on leaves of their own far
from their registers, so the flow takes the macros' clock pins off before the
tree is built and hangs each bank's ``A_CLK`` and ``B_CLK`` on the leaf of
that bank's capture and address gates afterwards. Every bank now shares a leaf
with its gates (``cts_banks.rpt``). The ``clk`` trunk runs west from a root
at (2684, 355) through (1979, 609) to (1192, 393). Leaves drive at most 8
sinks. The port budgets are read again after the tree against the mean clock
arrival.

Routing. Global routing on Metal2 to Metal5 with adjustments of 0.65, 0.5 and
0.15 cleared its overflow in three extra rounds. Antenna repair left no net,
and the router's checker found no marker. Without port buffers, sign-off's
electrical check failed on 19 ports in an earlier trial, so the clock tree
stage now places a buffer on every port. An earlier trial also missed hold by
0.34 ns at an SRAM data pin after extraction, which the repair on extracted
wires now closes.

Results
=======

The main figures of the sign-off run are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Setup slack, ``func`` (ns)
     - +1.324
     - +2.934
     - +3.577
   * - Setup slack, ``shift`` (ns)
     - +19.605
     - +20.880
     - +21.603
   * - Hold slack, both modes (ns)
     - +0.250
     - +0.141
     - +0.075
   * - ``clk`` mean insertion delay (ns)
     - 1.791
     - 1.159
     - 0.793
   * - ``reg_clk`` mean insertion delay (ns)
     - 0.556
     - 0.355
     - 0.238

The worst setup path at the slow corner runs from the divider's stage 4
remainder to its stage 5 quotient (+1.324 ns), followed by the crossbar's
sideband into the interpolator's range stage (+1.328 ns). The worst hold path
is ``reg_addr[3]`` into its port register at the fast corner (+0.075 ns).

Other figures of the run: clock skew 0.431 ns, port-register skew 0.078 ns,
clock slew 66 ps at the typical corner, 0 router violations, 0 DRC markers,
LVS clean with the SRAMs as black boxes, 1.89 m of signal wire, 39,324 placed
cells (31,510 logic cells), utilization 54.6% of the core, workload power
44.8 mW with 12.8 mW in the macros, and a static drop of 0.97 mV (0.08%) with
the grid fed at the 680 crossings of the chip's TopMetal2 straps.

The project's own scripts ran on the same layout. Their figures are in the
README's target table: flops behind clock gates 96.8%, no control output
unknown after reset, worst grid segment at 0.206 of its DC current limit, and
the clock tree figures of ``make check-clock-tree``.

Not checked
===========

The kit's extra DRC rules and the density rules were not run, the SRAMs were
checked as black boxes, and 283 of the 19,124 compare points of the RTL check
rest on 20,000 random cycles instead of a proof (the mapper's scale products).
The IR analysis is static with ideal supplies at the feed points.
