.. ============================================================================
.. r06_arc_walkers.rst
.. Arc walkers after the second plan review
.. ============================================================================

===================================
R6: Arc Walkers and the Full Repass
===================================

A second review of the plan showed that the straight walkers left most of an
ordinary sector slice late (88% of a line at depth 400 samples), that
coordinates stopped at 2048 samples, that unequal planes fell to 879 pixels
per kilocycle and that a commit could take a half-written geometry. The
fixes changed the RTL after the freeze of the first pass: the walkers step
each line along a constant-range arc by a second difference, the queues take
five landing entries, an early close zeroes the pixels it leaves without
data, and the commit covers the grid. The Chaves-MPR Design Review, sections
4 and 5, lists the cases. The block was then rebuilt from synthesis to GDS
twice and signed off each time.

R6a: one arc datapath per walker
================================

Commit c317bd1 gave each walker three 24 by 24 multiply-adds. Synthesis grew
from 32,177 to 57,276 cells, and the floorplan derived a die of 3,649.92 by
910.98 um. The whole sign-off run passed slack with +0.876 ns at the slow
corner, on the arc loop from a curvature bit to a next-point flop::

    (0.8763, 'u_walker0.working[319]$_DFF_P_', 'u_walker0.g_axis[2].next_point[16]$_DFF_P_')

It failed mutants at 25 of 30 (83.3%, bar 85%). Two survivors were a grid
register that no test showed to disarm the commit and a plane register whose
reset no test read. The ``rtl`` item ended with an error, because the RTL was
being edited while the run read it, and the outline goal and the record
failed on the old figures.

A review of the change found that the issue takes at most one pixel per cycle
across both planes, so one arc datapath can serve both walkers.

R6b: one shared arc datapath
============================

Commit bba1bce moves the arc step into ``mpr_arc_step``, one cycle after the
advance, selected by the walkers' pending-step flops. Synthesis fell to
48,604 cells. The bank clock procedure then stopped, because the parent of
bank 7's leaf was full. Commit c20bb6d hangs the new leaf on the nearest
clock net at the same depth with room. The sharper tests of commit c3fd055
(early close right after a needed beat, every disarm, every reset value)
came in at the same time.

Placement ended at -0.463 ns, on the trilinear interpolator's azimuth level,
because synthesis had spent its margin on area there. Repair after the clock
tree reached +0.223 ns, routing +0.286 ns, and the flow's own extraction
+0.036 ns, with 0 routing violations and 0 antenna nets.

A first whole run on this layout was started before the flow had written it
out, so it read the DEF of an earlier build and hashed the new one at its
end. Its figures mix the two builds and are not quoted. Its LVS item ended
with an error inside the sign-off command when a cell went missing from the
GDS that it was reading::

    ERROR lvs          3 of 4 items passed, 427 s
            error run: signoff itself failed (AttributeError("'NoneType' object has no attribute 'begin_shapes_rec'"))

LVS alone on the finished layout then passed 10 of 10 items.

R6c: whole sign-off run with the record
=======================================

The whole sign-off command ran on the finished layout of commit 0d3ec36 with
``--record``, at ten cores, in 18 minutes, and ended with::

    SIGNOFF PASS chaves_mpr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack was +0.738 ns at the slow corner, on the trilinear range level
(``u_crossbar.corner_sideband[22]`` to ``u_trilinear.range_values[21]``),
+2.867 ns typical and +3.606 ns fast, and +19.512 ns in ``shift``. Hold was
+0.069 ns at the fast corner. The static drop was 0.084% (1.0 mV) with the
feed points of the new die, DRC found 0 markers in 590 rules, LVS compared
172,388 instances and 58,119 nets clean, and the mutants check caught 27 of
30 mutants over all modules and 17 of 20 in control logic. Sign-off's power
of the workload was 53.13 mW at the typical corner, SRAMs included. The
project's scripts passed on the same layout: 97.4% of flops gated, idle
9.8% and one plane 41.8% of the full 34.51 mW of standard cells, no control
output unknown after reset, the worst grid via at 0.693 of the LEF's limit,
and all eight chains flushed. ``r06_signoff.txt`` holds the verdict lines.

Two of the surviving mutants were then given tests (the port reset's early
release and, by coverage, the saturated range root) in commit d5f2a9d, which
changes only the testbench and its cases.

Before and after
================

The figures below compare the first full pass (R4 and R5) with the two
passes of the arc design. Slack and hold are sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - R5, straight walkers
     - R6a, arc per walker
     - R6c, shared arc
   * - Synthesized cells
     - 32,169
     - 57,268
     - 48,596
   * - Placed cells, without fill
     - 39,324
     - 67,708
     - 58,256
   * - Die (um)
     - 3,257.76 x 812.70
     - 3,649.92 x 910.98
     - 3,565.92 x 892.08
   * - Setup slack, slow (ns)
     - +1.324
     - +0.876
     - +0.738
   * - Hold slack, fast (ns)
     - +0.075
     - +0.069
     - +0.069
   * - Sign-off power (mW)
     - 44.8
     - 49.0
     - 53.1
   * - Pixels per kilocycle, equal and unequal planes
     - 1000, 879
     - 1000, 1000
     - 1000, 1000
   * - Lone plane (per thousand)
     - 615
     - 1000
     - 1000
   * - Mutants caught (all, control)
     - 29 of 30, 18 of 20
     - 25 of 30, 17 of 20
     - 27 of 30, 17 of 20

The slack margin fell because synthesis balances every path near the clock
and spends the rest on area, and the larger die lengthens the wires. Every
corner meets in both modes, so it was not pursued further. The sign-off
power rose with the arc step, which switches with every pixel.
