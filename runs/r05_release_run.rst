.. ============================================================================
.. r05_release_run.rst
.. Whole sign-off run in the project checkout
.. ============================================================================

==========================================
R5: Whole Sign-off Run on the Final Commit
==========================================

R5 ran ``make clean`` and then ``make signoff`` in the project's own checkout
at commit c2dafe1: the whole build from synthesis to GDS and the views, the
whole sign-off run at ten cores, and then the floorplan check, the scan
flush and the project checks. Unlike R4 it ran beside the locked limits, so
the lock check took part, and it compared its figures with ``signoff.csv``
from R4. It ended with::

    SIGNOFF PASS chaves_mpr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equalled R4's: setup +1.324 ns and hold +0.075 ns, 31,510 logic
cells, 0.08% static drop, 44.8 mW on the workload. The record check passed on
19 figures, and the die-area goal (at most 2,647,600 um2) passed with
2,647,582 um2. The verdict lines are in ``r05_signoff.txt``.

The project's scripts on the same layout gave the figures below.

.. list-table::
   :header-rows: 1

   * - Script
     - Figure
     - Result
   * - ``make check-floorplan``
     - 51.8% at the start, every item of floorplan, pins, layers and scan
     - pass
   * - ``make scan-flush``
     - 8 chains, 5,860 flops, each pattern back after exactly its length
     - pass
   * - ``make check-gating``
     - 5,670 of 5,860 flops behind a gate (96.8%)
     - pass
   * - ``make check-power``
     - full 26.740 mW, idle 2.653 mW (9.9%), one plane 11.645 mW (43.5%), typical corner, routed netlist, 100% of pins annotated
     - pass
   * - ``make check-xcheck``
     - no control output unknown after reset
     - pass
   * - ``make check-grid-current``
     - worst Via1 cut at 0.559 of the LEF's per-area limit
     - pass
   * - ``make check-clock-tree``
     - clk insertion 1.246 to 2.010 ns at slow, 0.506 to 0.828 ns at fast; reg_clk 0.537 to 0.570 and 0.222 to 0.242 ns
     - figures only

The whole of ``make signoff`` took 26 minutes, 14 of them in the sign-off
run and 12 in the power check's netlist simulations.

Not run: the kit's extra DRC rules and the density rules, and any check of
the SRAMs' insides, which sign-off takes as black boxes.
