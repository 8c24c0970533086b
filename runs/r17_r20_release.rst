.. ============================================================================
.. r17_r20_release.rst
.. Recorded runs and release runs of release 2.0
.. ============================================================================

=================================================
R17 to R20: Release 2.0, a New Base Layout
=================================================

Release 2.0 is the release 1.2 function made in the sources, with a layout
of its own in the release 1.1 outline and spare cells for later fixes in the
metal layers alone (Chaves-MPR Block Specification, sections 13 and 14). R17
and R18 are runs of ``make all signoff SIGNOFF_ARGS=--record`` from an empty
build folder in a fresh clone, R17 stopped by a planted fault that the spares
broke and R18 the recorded run. R19 and R20 are runs of ``make signoff`` and
``signoff run --release`` in fresh clones of the candidate release commits,
R19 stopped by a Makefile fault and R20 the release run.

Trial Layouts
=============

The layout was brought up in the project checkout, with ``--only`` and
whole sign-off runs between the trials. The trials are listed below with
their figures, and the causes and fixes follow.

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 16 16

   * - Trial
     - Change
     - Placed cells, without spares
     - ``clk`` spread, slow
     - Largest pixel arc change against 1.1, slow
   * - L1
     - First layout: 909 spares in 29 groups, grid rows 215 um from
       mid-height, local groups 40 um wide
     - 54,549, 53,640
     - 0.669 ns
     - +1.08 ns (``pix0_tready`` setup), outputs up to -0.75 ns
   * - L2
     - Edge groups, outer rows at 285 um, local groups 60 um wide with their
       ties nearest the register: 1,061 spares in 37 groups
     - 54,411, 53,350
     - not measured
     - not measured
   * - L3
     - Five buffers at the ``clk`` pin to hold the arrival at the pixel
       port registers to release 1.1's
     - 54,440, 53,379
     - 0.784 ns
     - +0.84 ns (``pix0_tready`` setup), outputs -0.19 to +0.13 ns
   * - L4
     - L3 with 2.35 and 1.94 ns more input delay on ``pix0_tready`` and
       ``pix1_tready`` in the flow's own mode, so that repair shortens
       their paths; not kept
     - 54,016, 52,955
     - 0.867 ns
     - -0.93 ns (``pix1_tready`` setup), ``pix1_tready`` hold +0.27 ns
   * - L5
     - L3 with the clock buffers below a clock gate that drive one other
       buffer bypassed; not kept
     - not counted
     - 0.804 ns
     - not measured
   * - L6
     - L3 with the reset pins' port buffers held through repair, the layout
       of R17 and R18
     - 54,415, 53,354
     - 0.769 ns
     - +0.82 ns (``pix0_tready`` setup), outputs -0.27 to +0.11 ns

L1 passed every sign-off check but ``constrained``, whose items are the scan
data pins after each run of spare flops on the chains (33 endpoints in
``func`` and ``shift``). Sign-off's timer holds the output of
``sg13g2_slgcp_1`` at 0 while its ``GATE`` is tied low, in ``shift`` too and
even with ``SCE`` set to 1, so it sees every spare flop as unclocked. The
layout tool's timer passes ``SCE`` and times these paths.
``signoff/pending`` lists the two items with a ``tool:`` reason, and ``make
check-spare-timing`` times them at the slow and fast corners in ``shift``.
The floorplan check failed L1 on its own spare rules: 4,711 of 29,555 row
sites lay more than 300 um from a spare buffer (the farthest 577.5 um, in the
rows between the SRAM block and the die's long edges), and the ``beam`` group
stood 101.1 um from its register against 100 um. L2 added the edge groups,
moved the outer rows and laid out the local groups wider, and passed.

L1's new tree reached the pixel port registers about 0.4 ns earlier than
release 1.1's tree did, so every clock-to-output arc of the pixel ports came
out earlier and the ``tready`` setup arcs later. L3 holds the mean arrival at
those registers to release 1.1's at the tree stage. Its largest remaining
change is ``pix0_tready``'s setup arc, whose path is 0.55 ns longer than in
release 1.1: the synthesis of the folded sources gives ``tready`` four loads
at its port buffer, one of them the counter's clock enable, and weaker gates
on the way to the FIFO count. L4 tightened these paths in the flow only, and
repair overshot, 0.93 ns the other way with a hold arc 0.27 ns longer, and
it moved the placement enough to widen the clock spread, so it was not kept.
The pixel arcs stay apart from release 1.1's by up to 0.82 ns at the slow
corner after three attempts (L1, L3, L4), and the aim of 0.03 ns is open.

The ``clk`` spread runs from a bank's macro clock pins, which lead the bank
registers by design (Chaves-MPR Block Specification, section 9.1), to the
bank register behind the deepest gated branch. L5 took out the single-load
buffers below the clock gates, and the spread grew, because another branch
became the latest. The spread is 0.769 ns in R18, against the aim of
0.702 ns, which stays open.

In L3 sign-off's ``electrical`` check failed on ``rst_n``, which met the
reset multiplexer and its synchronizer with no buffer. ``buffer_ports``
leaves a port alone that already drives a buffer, and ``rst_n`` drove a
repair buffer of the placement stage, which setup repair then took out. The
clock tree stage now holds the reset pins' buffers (L6).

R17 and R18: Recorded Runs
==========================

R17 ran at f3a52ef. Its sign-off ended with SIGNOFF FAIL in ``faults``: the
planted fault ``clock_tree_missing`` moves every sink of the ``clk`` tree to
the port, and the spare clock gates, held from repair, refused to be
disconnected (ODB-0370), so the fault's build failed. Every other check
passed but ``constrained``, which was open as in R18. The fault script now
frees the spare gates first (74a1ce1), and R17's layout, figures and project
scripts are those of R18.

R18 ran ``make all signoff SIGNOFF_ARGS=--record`` at 74a1ce1 in a fresh
clone with an empty build folder: ``make all`` in 5 minutes and ``make
signoff`` in about 50. Its DEF equals R17's and that of the trial L6
(sha256 67d6f4d7...). The sign-off run ended as below (``r18_signoff.txt``).

.. code-block:: text

    OPEN  constrained  17 of 19 items passed
            fail endpoints/func: 61 endpoints are unconstrained: g_bank[0].u_bank.write_data_q[2]$_DFF_P_/SCD, ... [open: tool: ...]
            fail endpoints/shift: 61 endpoints are unconstrained: ... [open: tool: ...]
    PASS  faults       10 of 10 items passed, 1244 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN chaves_mpr (not signed off): 29 passed; open: constrained; not applicable: frozen, rebuilt, levels, record

Every other check passed: lock, design, bench (16 of 16), coverage,
mutants (28 of 30, control 20 of 20), gatesim, size, equiv, rtl (206
compare points on random cycles), structure, crossings, placement, macros,
grid, routing, antenna, power, ir (0.081%), drc, lvs, corners, parasitics,
slack (setup +0.955 ns, hold +0.037 ns), clocks, electrical, sdc,
exceptions, goals and faults. The project scripts that ``make signoff`` runs
after it all passed on the same layout:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Result in R18
   * - ``make check-floorplan``
     - every item passed, the spare rules included (52.38% at the start,
       52.95% with the spares; spares 0.568% of the core)
   * - ``make scan-flush``, ``make scan-flush-final``
     - all 8 chains passed on the placed and on the finished netlist
   * - ``make check-gating``
     - 97.8% (7,366 of 7,534 flops, 120 of them spare flops; 97.7% without)
   * - ``make check-power``
     - idle 9.3% and 6.1% of full, one plane 43.6% and 48.4%; spares 0.071
       mW idle, 1.722 uW a spare clock gate
   * - ``make check-xcheck``, ``make check-grid-current``
     - pass; grid current 0.669 of the limit
   * - ``make check-clock-tree``
     - ``clk`` 1.805 to 2.574 ns at the slow corner (spread 0.769 ns)
   * - ``make check-views``, ``make check-pins``
     - 28 of 28; 176 signal pins and the size equal to the pin table and
       outline
   * - ``make check-spare-timing``
     - 480 path ends timed; worst setup 21.856 and hold 0.248 ns slow,
       22.428 and 0.067 ns fast
   * - ``make equivalence``
     - synthesized and placed netlists equivalent to the RTL

``make drc-full`` ran in a copy of the build folder of the same layout
(``r18_drc_full.txt``): 862 rules, 0 markers, in 2,612 s.

The assertion that holds the copy of ``tlast`` and ``tuser`` equal to the
stream register's bits (``mark_copy``) was seen failing once, on a copy of
the RTL whose copy loads bits 15 and 16 of the FIFO entry: 11 of the 12 runs
of the bench failed on it.

R19 and R20: Release Runs
=========================

R19 ran ``make signoff`` at 1b41fd9, the commit that holds the records of R17
and R18, in a fresh clone with an empty build folder and without ``make
all`` before it. It built the same layout (DEF sha256 67d6f4d7...), and its
sign-off ended with SIGNOFF FAIL in ``faults`` (``r19_signoff.txt``): the
planted faults ``abstract_pin_moved`` and ``spare_enable_tied`` failed
without their fault, because their commands read the abstract and the
views' SPEF, which ``make signoff`` built only afterwards, for
``check-views``. R18 had built the views with ``make all`` first. Every other
check passed as in R18, ``record`` included (20 of 20 figures equal to
R18's), and ``constrained`` was open on the two rows. ``make signoff`` now
builds the views before sign-off (e8d5c4c). R19's project scripts and its
release run were stopped.

R20 ran ``make signoff`` at e8d5c4c in a fresh clone with an empty build
folder, and then ``signoff run --release`` on the same build with its own
output folder, once the whole run of ``make signoff`` had given its verdict
(``r20_signoff.txt``). It built the same layout (DEF sha256 67d6f4d7...).
``make signoff`` ended as below, with every project script after it
passing (the floorplan check, both scan flushes, gating, power,
xcheck, grid current, clock tree, views 28 of 28, the abstract pins, the
spare timing and both equivalence proofs).

.. code-block:: text

    OPEN  constrained  17 of 19 items passed
    PASS  faults       10 of 10 items passed, 1234 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN chaves_mpr (not signed off): 30 passed; open: constrained; not applicable: frozen, rebuilt, levels

The release run on the same build ended as below. The release bars leave
nothing open, so the two pending rows of ``constrained`` keep release 2.0
from being cut.

.. code-block:: text

    SIGNOFF FAIL chaves_mpr (not signed off): 30 passed; failed: constrained; not applicable: frozen, rebuilt, levels

Release 1.2 Against 2.0
=======================

The table below sets release 2.0 (R18) against release 1.2 (R15 and R16).
Timing is sign-off's, with 5% derates, the clock spread is ``make
check-clock-tree``'s without derates, and the arcs are the largest change of
any table of the ``func`` views against release 1.1's, as
``tools/view_changes.py`` reads them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 2.0
   * - Synthesized logic
     - 45,870
     - 45,804
   * - Clock trees
     - 1,409
     - 1,440
   * - Scan-enable tree
     - 1,079
     - 1,103
   * - Reset trees
     - 246
     - 301
   * - Hold buffers
     - 338
     - 294
   * - Setup and design-repair cells
     - 3,157
     - 3,268
   * - Port buffers, ties, antenna diodes
     - 1,151
     - 1,152
   * - ECO patch
     - 185
     - none
   * - Spare cells
     - none
     - 1,061 (432 local, 608 grid and edge, 21 ``reg_clk``)
   * - Placed cells, without the spares
     - 53,427
     - 54,415, 53,354
   * - Spare flops, spare clock gates
     - none
     - 120, 41
   * - Setup, ``func``, slow, typical, fast
     - +0.634, +2.974, +3.656 ns
     - +0.955, +2.945, +3.497 ns
   * - Setup, ``shift``, slow
     - +18.869 ns
     - +18.806 ns
   * - Hold, fast
     - +0.038 ns
     - +0.037 ns
   * - ``clk`` arrivals at the slow corner
     - 1.723 to 2.606 ns, spread 0.883 ns
     - 1.805 to 2.574 ns, spread 0.769 ns
   * - Pixel port arcs against release 1.1, slow corner
     - up to 0.19 ns
     - up to 0.82 ns (``pix0_tready`` setup), outputs -0.18 to +0.17 ns
   * - Full load, standard cells
     - 33.262 mW
     - 34.243 mW (0.094 mW booked to the spares)
   * - One plane, share of full, without and with SRAMs
     - 42.5%, 47.8%
     - 43.6%, 48.4%
   * - Idle, share of full, without and with SRAMs
     - 8.1%, 5.2%
     - 9.3%, 6.1% (0.071 mW booked to the spares)
   * - Flops behind a clock gate
     - 97.4% (7,218 of 7,410)
     - 97.8% (7,366 of 7,534, 120 of them spare flops; 97.7% without)
   * - Scan chains
     - 1,043 flops (chain 6: 1,069) and 83
     - 1,064 flops (chain 3: 1,063) and 87
   * - IR drop, grid current
     - 0.079%, 0.702 of the limit
     - 0.081%, 0.669 of the limit
   * - Starting utilization, without and with spares
     - 52.32% (release 1.1's floorplan check)
     - 52.36%, 52.93% (spares 0.568% of the core)
