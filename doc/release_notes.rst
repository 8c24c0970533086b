.. ============================================================================
.. release_notes.rst
.. Chaves-MPR release 1.0
.. ============================================================================

=============================
Chaves-MPR Release 1.0 Notes
=============================

1 Release
=========

Release 1.0 delivers ``chaves_mpr``, the live-slice extractor of the
matrix-probe ultrasound SoC, as a flat hard block in IHP SG13G2 at 117.5 MHz
(8.51 ns) with eight ``RM_IHPSG13_2P_512x16_c2_bm_bist`` SRAMs, in the fixed
outline of 3,565.92 by 892.08 um. The release is commit 00e1d47 of the
repository. The design, its ports and registers are specified in the
Chaves-MPR Block Specification and the Chaves-MPR Interface Specification,
and the Chaves-MPR Integration Notes describe the block at the chip.

2 Delivered
===========

The release contains the items below. Every view is built by ``make views``
from a clean checkout of the release commit and the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Content
   * - RTL
     - ``rtl/``, 21 modules, QUEUE_DEPTH 8
   * - Testbench and model
     - ``tb/``, ``model/`` and the generated cases in ``tests/cases/``,
       twelve runs
   * - Constraints
     - ``constraints/chaves_mpr.sdc`` for modes ``func`` and ``shift``, and
       the pin table ``constraints/pins.csv``
   * - Flow
     - ``flow/`` and ``tools/``: synthesis, floorplan, scan, placement, clock
       trees, routing, ECO, finishing and views
   * - Hand-off views
     - GDS, LEF abstract, Liberty of ``func`` and ``shift`` at the slow,
       typical and fast corners, gate netlist, SPEF at each corner, SDC of
       each mode (Integration Notes, section 9)
   * - Sign-off set-up
     - ``signoff/``: configuration, locked limits, IR feed points and planted
       faults, and the record of figures in ``runs/signoff.csv``
   * - Project checks
     - ``checks/``: floorplan, scan flush, clock gating, power, four-state
       reset, grid current, clock trees and views
   * - Documents
     - specification, interface, design review, integration notes, these
       notes, and the run records in ``runs/``

3 Sign-off
==========

The release is signed off by run R11. A fresh clone of the release commit
with an empty build ran ``make signoff``, which rebuilt the layout, the GDS
and the views, ran the whole sign-off command and then the project's own
scripts, and ``signoff run --release`` then ran on the same build. The
sign-off command ended with SIGNOFF PASS, 31 checks passed with the lock,
faults and record checks included, and the release run ended with
SIGNOFF PASS at the release bars, 31 checks passed and nothing open. Every project script passed. Run R10 at commit 55af5ca, whose
sources are the same, built the same layout and wrote the record of figures.
The run records are in ``runs/``.

The main figures of the signed-off layout are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, ``func``, slow / typical / fast
     - +0.639 / +2.677 / +3.461 ns
   * - Hold slack, worst (fast corner)
     - +0.059 ns
   * - Setup slack, ``shift``, slow
     - +19.243 ns
   * - Cells, synthesized / placed
     - 49,749 / 58,678
   * - Outline, starting utilization
     - 3,565.92 by 892.08 um, 52.29%
   * - Static IR drop, worst rail
     - 0.078% (0.94 mV)
   * - Sign-off power, workload
     - 53.09 mW
   * - DRC, LVS, antennas
     - 0 markers, clean, 0 violations
   * - Coverage, lines and branches
     - 100%, 100%
   * - Mutants caught, all and control
     - 27 of 30, 20 of 20


4 Known Weaknesses
==================

The weaknesses below are also listed in the README.

* Three mutants survive: plane 1's mapped H loading plane 0's anchor, which
  matters only in a state that no case reached and that the credit loop
  appears to rule out; a clock inverted at one output FIFO entry's gate,
  which captures the same data half a cycle earlier; and a queue's head
  register loaded while the queue is empty, which costs only clock power.
  No port can see them.
* 228 compare points of sign-off's RTL-to-netlist check (the range root's
  squares and the interpolator's products) rest on random cycles. The
  project's equivalence check proves the synthesized netlist equal to the
  RTL at every output and SRAM pin.
* The arc step's digit-row form is proved equal to its netlist, and matched
  the previous RTL over 5 million random cycles, without a formal proof
  between the two RTL forms.
* Slow-corner setup margin is +0.639 ns against the cell Liberty that
  sign-off reads. The kit's newer Liberty is slower on this design by about
  0.29 ns.
* The ``clk`` arrivals spread by 0.80 ns at the slow corner, by design
  (specification, section 9.1).
* Power is from a simulation without cell delays, so glitch power is not
  counted, and the SRAM part rests on the macro Liberty's energies.
* In test mode a reset pulse between clock edges is invisible to the RTL's
  grant assertion, which the bench switches off around it.


5 Run and Not Run
=================

The runs and checks of the release, and what was left out, are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run or check
     - Result
   * - Whole sign-off (R10, R11)
     - SIGNOFF PASS, 30 checks with the record written (R10) and 31 with
       the record compared (R11)
   * - ``signoff run --release`` (R11)
     - SIGNOFF PASS, 31 checks, nothing open; the extra DRC rules left out,
       as a release of over 10,000 cells does
   * - Project scripts (R10, R11)
     - floorplan, scan flush, gating, power, four-state reset, grid
       current, clock trees, views and equivalence all passed
   * - Planted faults
     - 7 of 7 caught by the faults check
   * - DRC with the kit's extra rules
     - 862 rules, 0 markers, on the release layout (R10, the same DEF as
       R11)
   * - CI (``.ci/run``)
     - 6 checks passed in 346 s from a fresh clone of 00e1d47 with an empty
       ``HOME``, with the lock check not applicable outside the project's
       folder

The following were not run. The kit's density rules were not run, because
fill is left to the chip. No gate-level simulation with cell delays was run,
so timing rests on static analysis alone. The extra DRC rules, which a
release of this size leaves out, were run once on the release layout
outside the whole run. No chip-level flat timing with the views was run.

