.. ============================================================================
.. README.rst
.. Run table of the chaves_mpr layout
.. ============================================================================

==========
Run Record
==========

Every run that decided something is listed below, failed ones too. Each has a
record of its own in this folder. Slack is the worst at the slow corner in
``func`` mode with 5% derates and the specification's uncertainties. Hold is
with ideal clocks until a clock tree exists. Area is the standard-cell area
from the placed database, macros excluded. From R4 on, slack and hold are
sign-off's, with extracted parasitics and propagated clocks, hold at the fast
corner, except for R6b, whose figures are the flow's own after extraction.

.. list-table::
   :header-rows: 1
   :widths: 8 12 16 9 9 9 10 8 11

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - R1
     - fd4c130
     - synthesis, QUEUE_DEPTH 12
     - -0.931
     - -135.4
     - n/a
     - n/a
     - n/a
     - 575,186
   * - R2
     - 45cdad0
     - synthesis, QUEUE_DEPTH 8
     - -0.732
     - n/a
     - n/a
     - n/a
     - n/a
     - 539,791
   * - R3
     - 45cdad0
     - detailed placement
     - +0.937
     - 0.000
     - -0.503
     - 0
     - not run
     - 624,986
   * - R4
     - fc907b4
     - routed, GDS, whole sign-off
     - +1.324
     - 0.000
     - +0.075
     - 0
     - 0
     - 687,788
   * - R5
     - c2dafe1
     - ``make signoff`` in the project
     - +1.324
     - 0.000
     - +0.075
     - 0
     - 0
     - 687,788
   * - R6a
     - c317bd1
     - routed, whole sign-off (FAIL: mutants, outline goal)
     - +0.876
     - 0.000
     - +0.069
     - 0
     - 0
     - 1,062,658
   * - R6b
     - c20bb6d
     - routed (flow figures; the sign-off run read a mix of builds)
     - +0.036
     - 0.000
     - +0.066
     - 0
     - 0
     - 979,850
   * - R6c
     - 0d3ec36
     - whole sign-off with the record (SIGNOFF PASS)
     - +0.738
     - 0.000
     - +0.069
     - 0
     - 0
     - 974,634
   * - R7
     - e9fb830
     - ``make all signoff`` in the project (SIGNOFF PASS)
     - +0.738
     - 0.000
     - +0.069
     - 0
     - 0
     - 974,634
   * - R8
     - e9fb830
     - R7 layout: flow timing against sign-off, ECO stage, extra DRC rules
     - +0.738
     - 0.000
     - +0.069
     - 0
     - 0
     - 974,634
   * - R9
     - 7609053
     - ``make signoff`` in a clone (FAIL: faults, record)
     - +0.479
     - 0.000
     - +0.059
     - 0
     - 0
     - 965,072
   * - R10
     - 55af5ca
     - ``make all signoff`` with the record (SIGNOFF PASS)
     - +0.639
     - 0.000
     - +0.059
     - 0
     - 0
     - 992,087
   * - R11
     - 00e1d47
     - release 1.0: ``make signoff`` and ``signoff run --release`` in a fresh clone (SIGNOFF PASS, release bars passed)
     - +0.639
     - 0.000
     - +0.059
     - 0
     - 0
     - 992,087
   * - R12
     - 85662a5 to 6266493
     - trial layouts of the cell recovery, ECO stage's slack (best: 53,129 placed cells)
     - +0.631
     - 0.000
     - +0.039
     - 0
     - 0
     - 915,720
   * - R13
     - e75048b
     - ``make all signoff`` with the record (SIGNOFF PASS), 53,129 placed cells
     - +0.632
     - 0.000
     - +0.038
     - 0
     - 0
     - 915,720
   * - R14
     - 28b6154
     - release 1.1: ``make signoff`` and ``signoff run --release`` in a fresh clone (SIGNOFF PASS, release bars passed)
     - +0.632
     - 0.000
     - +0.038
     - 0
     - 0
     - 915,720
   * - R15
     - dcc3def
     - release 1.1 and the release 1.2 ECO: ``make all signoff`` with ``--record`` in a fresh clone (SIGNOFF PASS for both, ``frozen`` included), and ``make VARIANT=eco drc-full``; figures of 1.2
     - +0.634
     - 0.000
     - +0.038
     - 0
     - 0
     - 920,019
   * - R16
     - dcd44fd
     - release 1.2: ``make signoff`` and ``signoff run --release`` on both configurations in a fresh clone (SIGNOFF PASS, release bars passed; 1.1's release run repeated at fe44d5d after a faults failure)
     - +0.634
     - 0.000
     - +0.038
     - 0
     - 0
     - 920,019
   * - R17
     - f3a52ef
     - release 2.0: ``make all signoff`` with ``--record`` in a fresh clone; SIGNOFF FAIL in ``faults`` (the clock tree fault's build refused by the held spare gates), ``constrained`` open on two ``tool:`` rows; 54,415 placed cells
     - +0.955
     - 0.000
     - +0.037
     - 0
     - 0
     - 940,726
   * - R18
     - 74a1ce1
     - release 2.0: ``make all signoff`` with ``--record`` in a fresh clone (SIGNOFF OPEN, ``constrained`` on two ``tool:`` rows, every other check passed), and ``make drc-full`` on the same layout
     - +0.955
     - 0.000
     - +0.037
     - 0
     - 0
     - 940,726
   * - R19
     - 1b41fd9
     - release 2.0 candidate: ``make signoff`` in a fresh clone without ``make all``; SIGNOFF FAIL in ``faults`` (two faults' commands found no views), stopped
     - +0.955
     - 0.000
     - +0.037
     - 0
     - 0
     - 940,726
   * - R20
     - e8d5c4c
     - release 2.0 candidate: ``make signoff`` and ``signoff run --release`` in a fresh clone (SIGNOFF OPEN on the two ``tool:`` rows, every project script passed; the release run ended with SIGNOFF FAIL at the release bars, failing only ``constrained`` (30 checks passed, faults 10 of 10))
     - +0.955
     - 0.000
     - +0.037
     - 0
     - 0
     - 940,726

   * - R21
     - 10d63aa
     - release 2.0, the layout of trial L13: ``make all signoff`` with ``--record`` in a fresh clone (SIGNOFF PASS, 30 checks, ``constrained`` 19 of 19, faults 11 of 11); its later project scripts and ``make drc-full`` stopped once the layout was replaced; 54,659 placed cells
     - +0.822
     - 0.000
     - +0.039
     - 0
     - 0
     - 940,102
   * - R22
     - 1a0bd44
     - release 2.0: ``make all signoff`` with ``--record`` in a fresh clone (SIGNOFF PASS, 30 checks, faults 11 of 11, every project script passed), and ``make drc-full`` on the same layout; 54,661 placed cells
     - +0.822
     - 0.000
     - +0.014
     - 0
     - 0
     - 940,108
   * - R23
     - 7dd253a
     - release 2.0 release run: ``make signoff`` and ``signoff run --release`` in a fresh clone (both SIGNOFF PASS, every project script passed); tagged ``release-2.0``
     - +0.822
     - 0.000
     - +0.014
     - 0
     - 0
     - 940,108

   * - R24
     - dfdbbdf
     - release 2.0 and 2.1 recorded: ``make all signoff SIGNOFF_ARGS=--record`` in a fresh clone (2.0 and 2.1 SIGNOFF PASS; every project script passed but the project's equivalence proof of the 2.1 netlist, INCONCLUSIVE); the 2.1 layout is the 2.0 layout with 70 spares used by metal alone
     - +0.822
     - 0.000
     - +0.014
     - 0
     - 0
     - 940,108
   * - R25
     - e947c19
     - release 2.1 release run: ``make signoff`` and ``signoff run --release`` on both configurations in a fresh clone (all SIGNOFF PASS, every project script passed, the equivalence proof of the 2.1 netlist included); same DEFs as R24; tagged ``release-2.1``
     - +0.822
     - 0.000
     - +0.014
     - 0
     - 0
     - 940,108

   * - R26
     - 450f12c
     - release 3.0, first sign-off of the new layout (``make signoff SIGNOFF_ARGS=--record`` in the project build folder): SIGNOFF FAIL on power and ir (the workload's run name) and faults (7 of 11: the floorplan check's spare rule failed on the layout, and the grid current fault reads ir); one new mutant survivor; project scripts stopped
     - +0.969
     - 0.000
     - +0.011
     - 0
     - 0
     - 941,173
   * - R27
     - f1fcda5, 3b4adb4
     - release 3.0: ``make all signoff SIGNOFF_ARGS=--record`` in a fresh clone (layout at f1fcda5, sign-off at 3b4adb4): SIGNOFF FAIL on slack, removal of ``rst_n`` at the reset synchronizer in ``shift`` at the fast corner (-0.006 ns, 2 endpoints); stopped during faults
     - +0.989
     - 0.000
     - -0.006
     - 0
     - 0
     - 940,041
   * - R28
     - aa53e55
     - release 3.0 recorded: ``make all signoff SIGNOFF_ARGS=--record`` in a fresh clone, the flow timing the reset pins' removal: SIGNOFF PASS (30 checks, faults 11 of 11, lock 3 of 3), every project script passed; ``make drc-full`` on its layout, 862 rules, 0 markers
     - +0.916
     - 0.000
     - +0.015
     - 0
     - 0
     - 939,611

The synthesis slack of R1 and R2 is the synthesis tool's own report with ideal
clocks and wires estimated by fanout, before any repair. The R3 overflow is
from a global route of the placed DEF with the layer adjustments of the flow.

Records:

* ``r01_r02_synthesis.rst``: first synthesis and the choice of QUEUE_DEPTH.
* ``r03_placement.rst``: placed timing, the SRAM read paths, the pin gaps and
  congestion.
* ``r04_full_pass.rst``: scan chains, clock trees, routing and the whole
  sign-off run (SIGNOFF PASS), with ``r04_signoff.txt`` and ``r04_checks.txt``
  holding the verdict and result lines, and ``final.png`` the routed layout.
* ``r05_release_run.rst``: ``make signoff`` from a clean build on the final
  commit, with the lock and record checks (SIGNOFF PASS), and
  ``r05_signoff.txt``.
* ``r06_arc_walkers.rst``: the second review's changes (arc walkers, landing
  entries, early-close zeros, commit rules), the per-walker and shared arc
  datapaths, and the whole sign-off run with the record (SIGNOFF PASS), with
  ``r06_signoff.txt``. ``final.png`` and ``placed.png`` show the R6 layout.
* ``r07_release_run.rst``: ``make all signoff`` from an empty build on the
  final commit of R6, with the lock and record checks (SIGNOFF PASS), and
  ``r07_signoff.txt``.
* ``r08_eco.rst``: the causes of the flow's timing against sign-off's, the
  flow on sign-off's libraries and extraction, and the ECO stage.
* ``r08_drc_full.rst``: the drc check with the kit's extra rules on the R8
  layout, with ``r08_drc_full.txt``.
* ``r09_integration.rst``: the first whole run of the closure changes and the
  planted clock tree fault that missed an inverter trunk.
* ``r10_r11_release.rst``: the recorded run R10 and the release run R11 of
  release 1.0, with ``r10_signoff.txt`` and ``r11_signoff.txt``.
* ``r12_cell_kinds.rst``: the layout's cells by kind, their causes and fixes,
  the RTL recovery and the trial layouts of release 1.1.
* ``r13_r14_release.rst``: the recorded run R13 and the release run R14 of
  release 1.1, with ``r13_signoff.txt``, ``r13_drc_full.txt`` and
  ``r14_signoff.txt``.
  ``placed.png`` shows the R13 layout.
* ``r15_r16_release.rst``: the release 1.2 ECO, its trial layouts, the
  recorded run R15 of both releases and the release run R16, with
  ``r15_signoff.txt``, ``r15_drc_full.txt`` and ``r16_signoff.txt``.
  ``eco_cells.png`` shows the cells that the ECO added to the release 1.1
  layout.
* ``r17_r20_release.rst``: release 2.0, its trial layouts, the runs R17 and
  R18 from empty build folders and the release runs R19 and R20, with
  ``r18_signoff.txt``, ``r18_drc_full.txt``, ``r19_signoff.txt`` and
  ``r20_signoff.txt``.
  The pictures of the R18 layout were replaced by those of R22.
* ``r21_r23_release.rst``: release 2.0 cut: the spare gate hook-up, the
  ``tready`` change, the clock spread attempts, the trial layouts L7 to L19,
  the recorded runs R21 and R22 and the release run R23, with
  ``r21_signoff.txt``, ``r22_signoff.txt``, ``r22_drc_full.txt`` and
  ``r23_signoff.txt``. The pictures of the R22 layout were replaced by
  those of R28.
* ``r24_r25_release.rst``: release 2.1, a metal-only ECO on the finished 2.0
  layout: the patch stage, the trial layouts E1 to E3, the recorded run
  R24, the jobs of the project's equivalence proof of the 2.1 netlist and
  the release run R25, with ``r24_signoff.txt``, ``r24_drc_full.txt``,
  ``r24_rerouted.txt`` and ``r25_signoff.txt``. ``eco_spares.png`` marks the 70 spare cells that
  release 2.1 uses, over its layout (``make VARIANT=eco eco-picture``).
* ``r26_r28_resets.rst``: release 3.0, the reset and register-port mends
  with their tests, the layout runs, the sign-off runs R26 and R27 and the
  recorded run R28, with ``r26_signoff.txt``, ``r27_signoff.txt``,
  ``r28_signoff.txt`` and ``r28_drc_full.txt``. ``final.png`` shows the R28
  layout and ``spare_cells.png`` its spare cells.
