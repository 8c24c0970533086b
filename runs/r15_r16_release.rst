.. ============================================================================
.. r15_r16_release.rst
.. ECO, recorded run and release run of release 1.2
.. ============================================================================

==========================================
R15 and R16: Release 1.2, an ECO on 1.1
==========================================

Release 1.2 adds ``LINES_OUT`` to each plane block and moves ``ID`` to
revision 2 as a late functional change on the frozen layout of release 1.1.
The 1.1 sources stay as they are, the change is a set of patches in ``eco/``
that the build applies to a copy, and ``flow/eco_patch.tcl`` adds it to a
copy of the 1.1 routed database. R15 is the recorded run of both releases
and R16 the release run of the release commit, each in a fresh clone with an
empty build folder.

Method
======

The patched RTL is synthesized with the flow's script unchanged, and its
netlist is compared with the 1.1 netlist register by register
(``tools/eco_compare.py``). The comparison named 13 bits of the read data
register whose next state changed (bits 0 to 11 and 16) and 26 new
registers, the two counters of 12 bits and the two waiting flags, and
nothing else. The patch stage adds exactly these, and stops if the
comparison names anything else (planted fault ``patch_misses_register``).

The old logic stays. Offset 0x11 of a plane block reads 0 through the old
read multiplexer, so each changed bit gets one AND-OR term in front of its
register, and ``ID``'s two low bits get one gate each at global offset 0x00.
The counters, 50 gates and 13 flops a plane, are built beside each stream
register from its ``tvalid``, ``tlast`` and ``tuser`` flops and the buffered
``tready`` input, and the waiting flag takes the enable of the plane's
``FRAME_COUNT`` clock gate. No cell of the old logic is left dead, so none
is removed. Sign-off's ``equiv`` proves the patched netlist against the new
netlist, and ``rtl`` against the patched RTL.

Every start cell stays locked through the stage. The new cells are
legalized near their anchors, the new flops join the free-running clock,
core reset and scan-enable trees within the fanout limit of 8, and each
plane's 13 flops go into scan chain 6 where they add the least wire. The
design rules of the 247 new and changed nets are repaired with every other
cell and net held, and only the nets whose pins changed lose their wires
before global and detailed routing. The base's timing ECO stage and
finishing follow unchanged.

Trial Layouts
=============

The ECO script was brought up on the base layout in the project checkout,
with ``--only`` runs of sign-off between the trials. The figures of each
trial are listed below, and the causes and fixes follow.

.. list-table::
   :header-rows: 1
   :widths: 10 46 14 15 15

   * - Trial
     - Patch stage
     - Cells added
     - Before the timing ECO stage
     - Latest ``clk`` arrival, slow
   * - T1
     - First version
     - 290 and 59
     - -0.073 / -0.108 ns
     - 3.066 ns
   * - T2
     - Tree buffers placed at their anchors, clock leaves joined only within
       30 um of one of their sinks
     - 239
     - +0.631 / +0.018 ns
     - 2.616 ns
   * - T3
     - Start nets read through tap buffers
     - 261
     - +0.631 / +0.023 ns
     - 2.603 ns
   * - T4
     - One clock branch buffer for each plane's new leaves
     - 262 and 36
     - +0.633 / +0.005 ns
     - 2.737 ns

In T1 the new leaf buffers of the clock, reset and scan-enable trees were
created without a place and legalized at the die's origin, about 1 mm from
their flops, and one new flop joined the leaf of the stream registers 128 um
away. The stream registers' clock came 0.305 ns later than in release 1.1,
the new flops' 0.58 ns later, and the timing ECO stage added 59 hold and
setup cells. T2 places each tree buffer at the centroid of its flops, and a
clock leaf takes a new flop only within 30 um of one of its sinks.

T2 met timing without the timing ECO stage, but its Liberty views moved
the clock-to-output of ``pix0_tvalid`` and ``pix1_tvalid`` by 0.19 and
0.21 ns at the slow corner. Two causes were found in the paths. The four
new clock leaves hung from the net above the stream registers' leaf, whose
load rose from 0.047 to 0.105 pF, and that leaf came 0.12 ns later. The new
gates on the stream registers' outputs sat up to 129 um away, because the
pixel-gap fence keeps every other cell out, and their wires loaded the
registers that drive the ports. T3 reads every start net through a buffer
beside its driver, and T4 hangs each plane's new leaves from one branch
buffer beside the driver of the net above, so that net takes one load. T4
is the release layout. Its views still move the stream outputs by 0.07 to
0.15 ns at the slow corner, since the tap buffers too are kept out of the
fence, and the new flops' clock comes one buffer later than their
neighbours' (Chaves-MPR Integration Notes, section 10.1).

Runs
====

R15 ran ``make all signoff SIGNOFF_ARGS=--record`` at commit dcc3def. ``make
all`` rebuilt release 1.1, then release 1.2, in 8 minutes. The 1.1 DEF equals
R13's byte for byte (sha256 544b35ae...), so the ECO worked on the 1.1
database as released. Release 1.1 ended with SIGNOFF PASS, 30 checks passed
with the lock and faults checks (7 of 7) and the record written, and release
1.2 with SIGNOFF PASS, 31 checks passed with ``frozen``, the goals of the
change and its planted fault, and the record written. Every project script
of both passed: floorplan, scan flush (chain 6 now 1,069 flops long),
gating, power, four-state reset, grid current, clock tree, views (28 of 28),
both equivalence proofs, and for release 1.2 the pin check against 1.1. The
sign-off run took 71 minutes for both. ``make VARIANT=eco drc-full`` ran in a
copy of the build beside it and passed, 862 rules with 0 markers, in 3,080
s. The lines of the runs are in ``r15_signoff.txt`` and
``r15_drc_full.txt``. ``eco_cells.png`` shows the cells that the ECO added
and ``final.png`` the release 1.2 layout.

``frozen`` printed the figures and items below.

.. code-block:: text

   item frozen ports        0 changes
   item frozen placement    0 changes
   item frozen clock_tree   0 changes
   item frozen pins         0 changes
   item frozen pin_order    0 changes
   item frozen outline      0 changes
   note: clock_tree: frozen.except allows 32 changes
   cells_added 298, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 427

R16 ran ``make signoff`` at the release commit dcd44fd in a fresh clone with
an empty build, and then ``signoff run --release`` on both configurations on
the same build. ``make signoff`` rebuilt both layouts, equal to R15's byte for
byte in their DEFs, and ended with SIGNOFF PASS for release 1.1 (31 checks,
record 20 of 20, faults 7 of 7) and release 1.2 (32 checks, ``frozen``, goals,
record 20 of 20 and the planted fault), with every project script of both
passing, in 82 minutes. Its mutants check drew mutant 7 of release 1.1 and
left it as a survivor, 28 of 30 as in R14. The release run of release 1.2
ended with SIGNOFF PASS at the release bars, 32 checks passed and nothing
open, in 12 minutes.

The first release run of release 1.1 on the same build failed in ``faults``,
3 of 7 caught. With the ECO's files the build folder holds 8.5 GB, and above
3 GB sign-off copies a built file of over 1 MB into a fault's copy only when
the run reads it or the fault lists it under ``needs``. ``pin_off_table``,
``scan_flops_swapped``, ``clock_tree_missing`` and ``one_plane_full_load``
read ``placed.odb``, ``cts.odb`` or ``final.odb``, so their commands failed
on the clean copy too (``build/pnr/placed.odb does not exist``). ``make
signoff`` had passed all seven, because it signs off the base before the ECO
is built. Commit fe44d5d lists those files under ``needs`` and changes
nothing else, and the release run repeated on the same build at that commit
ended with SIGNOFF PASS at the release bars, 31 checks passed and nothing
open, in 37 minutes. The lines of all four runs are in ``r16_signoff.txt``.

Before and After
================

The table below compares release 1.1 with release 1.2, both from R15. Cells
by kind come from ``make cell-kinds`` on each final layout, and the rest from
the sign-off report and the project scripts of the run.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Cells added, removed, resized, moved (``frozen``)
     - 
     - 298, 0, 0, 0
   * - Nets routed again (``frozen``)
     - 
     - 427
   * - Synthesized logic
     - 45,870
     - 45,870
   * - Clock trees
     - 1,403
     - 1,409
   * - Scan-enable tree
     - 1,075
     - 1,079
   * - Reset trees
     - 234
     - 246
   * - Hold buffers
     - 302
     - 338
   * - Setup and design-repair cells
     - 3,102
     - 3,157
   * - Port buffers, ties, antenna diodes
     - 1,151
     - 1,151
   * - ECO patch: flops, logic, tap buffers
     - 
     - 26, 137, 22
   * - Placed cells
     - 53,129
     - 53,427
   * - Setup slack, ``func``, slow / typical / fast
     - +0.632 / +3.006 / +3.676 ns
     - +0.634 / +2.974 / +3.656 ns
   * - Setup slack, ``shift``, slow
     - +18.872 ns
     - +18.869 ns
   * - Hold slack, worst (fast corner)
     - +0.038 ns
     - +0.038 ns
   * - ``clk`` insertion, slow
     - 1.724 to 2.426 ns
     - 1.723 to 2.606 ns
   * - Full load, cells / with SRAMs
     - 33.074 / 51.169 mW
     - 33.262 / 51.358 mW
   * - One plane, cells / with SRAMs
     - 13.983 / 24.392 mW (42.3%, 47.7%)
     - 14.149 / 24.558 mW (42.5%, 47.8%)
   * - Idle, cells / with SRAMs
     - 2.533 / 2.535 mW (7.7%, 5.0%)
     - 2.686 / 2.687 mW (8.1%, 5.2%)
   * - Flops behind clock gates
     - 97.8% (7,218 of 7,384)
     - 97.4% (7,218 of 7,410)
   * - Sign-off power, workload
     - 51.70 mW
     - 51.78 mW
   * - Static IR drop, grid current
     - 0.079%, 0.703 of the limit
     - 0.079%, 0.702 of the limit
   * - Mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - RTL check, compare points on random cycles
     - 206 of 23,696
     - 207 of 23,774

Failed or Not Checked
=====================

The trial layouts T1 to T3 were judged with ``--only`` runs and are not
kept. The density rules, a gate-level simulation with cell delays and
chip-level flat timing with the views were not run. Bit 16's early clear
(Chaves-MPR Design Review, finding V7) is not reached by the project's
bench. The base's ``make all`` in R15 built release 1.2 without its picture of
the added cells. The release commit adds only this line of the Makefile to
the sources of dcc3def, with R15's record and the documents, and
``eco_cells.png`` was drawn from a layout with the same DEF.
