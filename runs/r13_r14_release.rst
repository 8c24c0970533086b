.. ============================================================================
.. r13_r14_release.rst
.. Recorded run and release run of release 1.1
.. ============================================================================

=========================================
R13 and R14: Release 1.1
=========================================

Release 1.1 recovers the cells that did not serve the function (run R12) at
the same function and targets. R13 is the recorded run of its sources and R14
the release run of the release commit, each in a fresh clone with an empty
build folder.

Runs
====

R13 ran ``make all signoff SIGNOFF_ARGS=--record`` at commit e75048b. It
ended with SIGNOFF PASS, 30 checks passed with the lock and faults checks
(7 of 7 planted faults caught) and the record written, and every project
script passed: floorplan, scan flush, gating, power, four-state reset, grid
current, clock tree, views (28 of 28) and both equivalence proofs. The run
took 50 minutes, 5 of them for ``make all``. ``make drc-full`` ran on the same
layout beside the sign-off run and passed, 862 rules with 0 markers, in 2,628
s. Its first start failed at once, because two makes that renew the content
stamps in one build folder at the same moment collided on a stamp file
(``mv: cannot stat 'build/stamps/synth.new'``). It was started again once the
sign-off run had passed that point, and nothing was rebuilt. The lines of both
runs are in ``r13_signoff.txt`` and ``r13_drc_full.txt``.

R14 ran ``make signoff`` and then ``signoff run --release`` at the release
commit 28b6154, whose sources are those of R13 with R13's record of figures.
``make signoff`` ended with SIGNOFF PASS, 31 checks passed with the record
compared (20 of 20 figures within 2%), and every project script passed, in 51
minutes. The release run on the same build ended with SIGNOFF PASS at the
release bars, 31 checks passed, the release flag set and nothing open, in 37
minutes. The final DEF of R14 equals R13's byte for byte (sha256 544b35ae...).
The lines of both are in ``r14_signoff.txt``.

Before and After
================

The tables below compare release 1.0 (run R10, commit 55af5ca, the layout of
the release run R11) with release 1.1 (run R13). Cells by unit come from
``make units``, cells by kind from ``make cell-kinds`` on each final layout,
and the rest from the sign-off report and the project scripts of each run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit (``make units``)
     - Release 1.0
     - Release 1.1
   * - ``mpr_plane_walker`` (2)
     - 7,020
     - 6,946
   * - ``mpr_arc_step``
     - 10,780
     - 9,831
   * - ``mpr_issue_select``
     - 307
     - 296
   * - ``mpr_inverse_mapper``
     - 15,683
     - 15,412
   * - ``mpr_request_queue`` (2)
     - 4,036
     - 3,241
   * - ``mpr_arbiter``
     - 650
     - 655
   * - ``mpr_gather_crossbar``
     - 1,091
     - 1,091
   * - ``mpr_trilinear``
     - 5,023
     - 5,039
   * - ``mpr_pixel_out`` (2)
     - 1,433
     - 1,222
   * - ``mpr_reg_port``, ``mpr_regs``
     - 2,252
     - 2,251
   * - Beam input, writer, SRAM banks, glue
     - 1,325
     - 1,130
   * - Total
     - 49,600
     - 47,114

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Kind (``make cell-kinds``)
     - R10
     - R13
   * - Synthesized logic
     - 46,776
     - 45,870
   * - Clock trees
     - 1,704
     - 1,403
   * - Scan-enable tree
     - 1,517
     - 1,075
   * - Reset trees
     - 267
     - 234
   * - Hold buffers
     - 1,070
     - 302
   * - Setup and design-repair cells
     - 5,050
     - 3,102
   * - Port buffers
     - 173
     - 170
   * - Tie cells
     - 2,129
     - 978
   * - Antenna diodes
     - 0
     - 3
   * - Placed cells, macros aside
     - 58,678
     - 53,129

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - R10
     - R13
   * - Synthesized cells (sign-off's count)
     - 49,749
     - 47,576
   * - Registers, clock gates
     - 7,768, 174
     - 7,384, 124
   * - Die
     - 3,565.92 by 892.08 um
     - 3,522.72 by 880.74 um
   * - Starting utilization (floorplan)
     - 52.29%
     - 52.16%
   * - Setup slack, ``func``, slow / typical / fast
     - +0.639 / +2.677 / +3.461 ns
     - +0.632 / +3.006 / +3.676 ns
   * - Setup slack, ``shift``, slow
     - +19.243 ns
     - +18.872 ns (``scan_en`` to a clock gate)
   * - Hold slack, worst (fast corner)
     - +0.059 ns
     - +0.038 ns
   * - Full load, standard cells / with SRAMs
     - 34.434 / 52.530 mW
     - 33.074 / 51.169 mW
   * - One plane at half rate, share without / with SRAMs
     - 42.3% / 47.6%
     - 42.3% / 47.7%
   * - Idle, share without / with SRAMs
     - 11.0% / 7.2%
     - 7.7% / 5.0%
   * - Flops behind clock gates
     - 97.4%
     - 97.8%
   * - Sign-off power, workload
     - 53.09 mW
     - 51.70 mW
   * - Static IR drop, worst rail
     - 0.078%
     - 0.079%
   * - Grid current, worst of the LEF limit
     - 0.636
     - 0.703
   * - ``clk`` insertion, slow
     - 1.504 to 2.303 ns
     - 1.724 to 2.426 ns
   * - RTL check, compare points on random cycles
     - 228
     - 206
   * - Mutants caught, all / control
     - 27 of 30 / 20 of 20
     - 29 of 30 / 20 of 20

The shift mode now times ``scan_en`` on the tester budget, so its worst setup
path is the ``scan_en`` tree into a clock gate, where R10 left ``scan_en``
untimed. The hold slack is lower because the flow now pads only the ends that
miss 30 ps. The worst end is an SRAM data input at the fast corner, and the
ECO stage, which checks 10 ps on sign-off's extraction, found nothing to
repair. The ``clk`` insertion starts later, because the tree now takes
``sg13g2_buf_4`` and larger cells only, but its spread fell from 0.80 to
0.70 ns.

At 53,129 placed cells the layout is 9.5% below R10, against the aim of
10% (52,800). Run R12 gives the three attempts and what limits the count.

Not Run
=======

Neither run measured the kit's density rules, since fill is left to the
chip, or timed the block flat at a chip top with its views. No gate-level
simulation with cell delays was run. The power is from simulations without
cell delays, so glitch power is not counted.
