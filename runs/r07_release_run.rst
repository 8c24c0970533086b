.. ============================================================================
.. r07_release_run.rst
.. Release run of the arc design from an empty build
.. ============================================================================

=======================
R7: Release Run of R6
=======================

R7 rebuilt the block in the project checkout at commit e9fb830 with
``make all signoff``, with ``build/`` pointing at an empty folder. Make ran
synthesis, floorplan, placement with the scan chains, clock trees, routing,
GDS and the hand-off views, then the whole sign-off command at ten cores,
then the floorplan check, the scan flush and the project's checks. The whole
run took 36.5 minutes and ended with::

    SIGNOFF PASS chaves_mpr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock and record checks passed, so the locked limits are unchanged and
every recorded figure of R6c was built again within its tolerance. The
layout is the same as R6c's: the same setup slack (+0.738 ns slow), hold
(+0.069 ns fast), cell area and wire length. ``r07_signoff.txt`` holds the
verdict lines.

The testbench of commit d5f2a9d caught the port-reset mutant that R6c had
left alive, so the mutants check caught 27 of 30 over all modules and 18 of
20 in control logic. Branch coverage rose to 287 of 288, with only the
reset synchronizer's test-mode branch left.

The project's scripts passed on the same layout:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Script
     - Result
   * - ``make check-floorplan``
     - every item passed
   * - ``make scan-flush``
     - all 8 chains flushed (1,097 or 1,098 flops on ``clk``, 83 on
       ``reg_clk``)
   * - ``make check-gating``
     - 7,564 of 7,768 flops behind a clock gate (97.4%)
   * - ``make check-power``
     - full 34.512 mW, idle 3.376 mW (9.8%), one plane 14.435 mW (41.8%)
   * - ``make check-xcheck``
     - 0 unknown samples of 8 control outputs in 664 samples after reset
   * - ``make check-grid-current``
     - worst via at 0.693 of the LEF's per-area limit
   * - ``make check-clock-tree``
     - ``clk`` insertion 1.307 to 2.098 ns at the slow corner (spread 0.791)

CI (``.ci/run``) passed from a fresh clone of the same commit with an empty
``HOME`` in 8 minutes, with the lock check not applicable outside the
project's folder.
