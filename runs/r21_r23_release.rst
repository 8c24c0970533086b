.. ============================================================================
.. r21_r23_release.rst
.. Release 2.0 cut: hook-up, tready, clock spread, recorded and release runs
.. ============================================================================

===========================================================
R21 to R23: Release 2.0, Spare Gate Hook-up and Release Run
===========================================================

The release 2.0 candidate of 211553a was built, checked and documented, and
not cut: its spare clock gates had ``GATE`` tied low, and sign-off's
``constrained`` check found 61 unconstrained scan data pins in each mode
(run record R17 to R20). This record covers the changes that cut it: the
spare gates held by a flop of their own, ``tready`` taken into one flop in
the RTL, two attempts at the ``clk`` spread, the trial layouts L7 to L19,
the recorded runs R21 and R22 and the release run R23.

Changes
=======

Spare gate hook-up
------------------

Each spare clock gate's ``GATE`` now takes the ``Q`` of its hold flop, the
first spare flop that the gate clocks, whose ``D`` stays tied low
(Chaves-MPR Block Specification, section 13.4). The groups, their places and
mix are as built; a gate's ``GATE`` no longer takes a tie input, which left
the tie count of every group as it was. The grid and edge groups are now
laid out before the local groups: in trial L11 the ``regs`` group, laid out
first beside its moved register, took the sites of ``grid_10_1``, which went
one row down, and the floorplan check's grid rule failed. The floorplan
check's connection rule holds the new hook-up, the planted fault
``spare_hold_crossed`` crosses the hold flops of the ``pix0`` group's two
gates, and ``spare_enable_tied`` is caught by the scan flush of the finished
netlist. The four pending rows of ``constrained`` and ``make
check-spare-timing`` are gone.

``tready``
----------

The run record of R17 to R20 found the cause of the 0.82 ns longer
``pix0_tready`` setup arc in the RTL: the folded sources gave ``tready`` the
line counter's gate enable and the waiting flag as loads, and a clock gate's
enable is checked at the gate, ahead of the gated flops. ``tready`` now
reaches the FIFO control, as in release 1.1, and one flop, ``transfer_q``.
The count and the bit 16 flag take the recorded transfer one edge later,
and the value read adds it (Chaves-MPR Block Specification, section 9.2).
This is the third attempt at the aim of 0.03 ns against release 1.1, after
L3 and L4. Two layout fixes followed from the paths read on trial L7b: each
plane's credit register joins the pixel-gap fence (it stood by the arbiter,
and the FIFO's load term carried 0.14 pF of wire on the ``tready`` path),
and a delay cell goes on each ``transfer_q`` ``D`` pin before hold repair
(hold repair had put a buffer on the ``tready`` port net itself, ahead of the
port buffer, which every ``tready`` path shares).

``make check-pixel-out`` proves with eqcheck, in mode reset with ``scan_en``
at 0, that every output of ``mpr_pixel_out`` equals release 1.2's at every
edge from a core reset on, for each plane (release 1.2's unit is
``tests/formal/mpr_pixel_out_r12.v``, written by
``tools/pixel_out_golden.sh`` from dcd44fd). It passed on the new unit (33
outputs, 333 registers against 328) and failed, as it should, on a copy
whose waiting flag ignored a frame start in the same cycle as a recorded
``tuser`` transfer::

    NOT-EQUIVALENT (mode reset)
      golden: mpr_pixel_out_r12 with 33 outputs, 328 stores, 0 box inputs
      candidate: mpr_pixel_out with 33 outputs, 332 stores, 0 box inputs
      first difference: lines_out[12] in frame 10, refuted

Sign-off's bench (16 of 16), coverage and mutants checks passed on the new
RTL before any layout, with mutants 3 and 7 the survivors.

Clock spread
------------

The aim is 0.702 ns at the slow corner, and L5 was the first attempt. The
spread runs from the earliest macro clock pin to the register behind the
latest gated branch of the banks. In the R18 layout the 25 latest sinks
were bank 2's write data and address registers (2.556 to 2.574 ns), 0.13 ns
after any other: bank 2's write clock gate and 8 of its registers sat in
the rows below the macro, beyond its far edge, 250 um from the bank's leaf,
and the gate's branch had a buffer with a single load. The next latest were
bank 0's (2.428 ns), which had registers in the same rows.

- Attempt 2 (L7, L7b): every register that drives a macro input and each
  bank clock gate goes to the macro's pin side after global placement. In
  L7 the annealing of ``improve_placement`` drew 16 of them back beyond the
  macros along their scan chains; L7b holds all 278 such cells in place
  while it runs. The latest branch came 0.05 ns earlier, but the spread was
  0.789 ns, because the banks' leaves, which the tree builder had left up
  to 0.14 ns apart, now set it: the earliest macro clock pin (bank 6,
  1.734 ns) stood against the latest branch of another bank.
- Attempt 3 (L8 to L19): the bank leaves are balanced, at the tree stage
  with buffers at the leaf inputs and one size of leaf buffer (L8, L11), on
  global routes (L13), and in the timing ECO stage on sign-off's extraction
  (L14 to L19). The estimates of the earlier stages left the routed macro
  clock pins 0.074 ns apart in L12 and L13 (banks 4, 5 and 7 early), where
  the tree stage had put them within 0.047 ns and global routes within
  0.025 ns. On sign-off's extraction the ECO stage made two leaves one size
  smaller and gave bank 4's leaf a buffer. A later macro clock takes hold
  margin from macro inputs driven from outside the bank: the worst end fell
  to +0.009 ns (bank 4's ``read_enable_q`` into its macro), three ends lay
  under the ECO stage's 10 ps margin, and the repair tool took 135 to 194
  cells for them (L15 to L17). The ECO stage now works in two rounds, the
  second on the extraction of the first, and puts a delay cell on the pin of
  each end still under the margin: one cell, on bank 4's ``B_MEN``.

The spread of the release layout is 0.661 ns (R22), within the aim.

Setup repair margin
-------------------

With the flow's setup repair margin of 0.1 ns, the trial layouts ended
anywhere from +0.357 to +1.055 ns of setup slack on nearly the same
netlist, the worst path from an ungated register behind a deep run of
leaves into a gated one. Release 2.0 aims at +0.53 ns. The tree and routing
stages now repair setup to 0.4 ns (L10a against L10: +0.943 against
+0.365 ns, with 424 fewer cells).

Trial Layouts
=============

The trials ran in the project checkout and in a second checkout with its own
build folder, side by side, each with ``make all``; the figures are the
flow's own after extraction, which equal sign-off's within 1 ps, the clock
spread is ``make check-clock-tree``'s, and the arcs are the largest change of
any table of the ``func`` views against release 1.1's at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 7 37 12 9 9 9 17

   * - Trial
     - Change
     - Placed cells without spares
     - Spread (ns)
     - Setup (ns)
     - Hold (ns)
     - Largest pixel arc against 1.1
   * - L7
     - New hook-up, ``tready`` into one flop, bank registers to the pin
       side after global placement
     - 53,618
     - 0.804
     - +1.055
     - +0.039
     - not measured
   * - L7b
     - L7 with those registers and gates held through ``improve_placement``
     - 53,340
     - 0.789
     - +0.761
     - +0.037
     - +0.317 (``pix0_tready`` setup)
   * - L8
     - Bank leaves balanced at the tree stage
     - 53,698
     - 0.702
     - +0.540
     - +0.038
     - -0.301 (``pix0_tready`` hold)
   * - L9
     - Credit registers in the pixel-gap fence, delay cell on each
       ``transfer_q`` ``D`` pin
     - 53,769
     - 0.713
     - +0.357
     - +0.023
     - +0.578 (outputs; five root buffers put the pixel registers 0.076 ns
       past the aim)
   * - L10
     - The last root buffer dropped when the arrival without it lay nearer
     - 53,775
     - 0.713
     - +0.365
     - +0.024
     - +0.52 (outputs behind hold buffers)
   * - L10a
     - L10 with setup repaired to 0.4 ns
     - 53,351
     - 0.710
     - +0.943
     - +0.019
     - +0.36 (outputs)
   * - L11
     - L10a, and a leaf of ``sg13g2_buf_8`` may become ``sg13g2_buf_4``;
       the floorplan check failed on the grid (above)
     - 53,376
     - 0.696
     - +0.824
     - +0.014
     - +0.501 (31 outputs behind hold buffers)
   * - L11a
     - L11 with the pixel output nets held from hold repair at the tree and
       routing stages; not kept, since sign-off's extraction still needed
       hold cells on 22 outputs and the ECO stage added 77
     - 53,444
     - 0.696
     - +0.845
     - +0.044
     - +0.28 (outputs, ``pix0_tready`` hold)
   * - L12
     - L11 with the grid and edge groups laid out before the local groups
     - 53,598
     - 0.710
     - +0.821
     - +0.039
     - +0.278 (``pix1_tready`` setup)
   * - L13
     - Bank leaves balanced again on global routes (nothing to change); the
       layout of R21
     - 53,598
     - 0.710
     - +0.821
     - +0.039
     - +0.278 (``pix1_tready`` setup)
   * - L14
     - Bank leaves balanced in the ECO stage on sign-off's extraction
     - 53,599
     - 0.663
     - +0.821
     - +0.009
     - not measured
   * - L15 to L18
     - Hold after the balance repaired by ``repair_timing``: to 10 ps in the
       same round (L15, 193 cells), to 0 ps in the same round (L16, 135
       cells), to 10 ps in a second round on the new extraction (L17, 194
       cells), to 0 ps in a second round (L18, nothing to repair, as L14)
     - 53,599 to 53,792
     - 0.663
     - +0.821
     - +0.009 to +0.041
     - not measured
   * - L19
     - A second ECO round with a delay cell on the pin of each end under
       10 ps; the layout of R22 and R23
     - 53,600
     - 0.661
     - +0.821
     - +0.014
     - +0.278 (``pix1_tready`` setup)

R21: Recorded Run of L13
========================

R21 ran ``make all signoff SIGNOFF_ARGS=--record`` at 10d63aa in a fresh
clone with an empty build folder, the layout of trial L13. Its sign-off
ended with SIGNOFF PASS (``r21_signoff.txt``): 30 checks passed,
``constrained`` 19 of 19 in ``func`` and ``shift`` with no pending row, and
``faults`` 11 of 11, ``spare_enable_tied`` caught by the scan flush and
``spare_hold_crossed`` by the floorplan check. Mutants caught 29 of 30 (96.7%;
mutant 7 set aside by rule and redrawn, mutant 3 the survivor), control 20
of 20. The floorplan check, both scan flushes and the gating check passed
after it; the rest of its project scripts and its ``make drc-full`` were
stopped once the ECO balancing of L19 was chosen, since the layout was then
replaced. Its spread was 0.710 ns.

R22: Recorded Run
=================

R22 ran ``make all signoff SIGNOFF_ARGS=--record`` at 1a0bd44 in a fresh
clone with an empty build folder: ``make all`` in 7 minutes and ``make
signoff`` in 48, after R21's sign-off had ended. Its DEF equals that of
trial L19 (sha256 a7d031b1...). The sign-off run ended as below
(``r22_signoff.txt``).

.. code-block:: text

    PASS  slack        39 of 39 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
            note: all: set aside by rule, without proof, and redrawn: 7, 27. ...
            note: survivor 3 (all): rtl/mpr_arbiter.v:268: u_arbiter.map_plane stuck at 0 ...
    PASS  faults       11 of 11 items passed, 1352 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chaves_mpr: 30 passed; not applicable: frozen, rebuilt, levels, record

Every check passed: lock, design, bench (16 of 16), coverage (633 of 633
lines, 286 of 286 branches), mutants (29 of 30, control 20 of 20), gatesim,
size, equiv, rtl (206 of 23,810 compare points on random cycles), structure,
crossings, placement, macros, grid, routing, antenna, power, ir (0.106%),
drc, lvs, corners, parasitics, slack (setup +0.822 ns, hold +0.014 ns),
clocks, electrical, sdc, exceptions, constrained, goals and faults. The
project scripts that ``make signoff`` runs after it all passed on the same
layout:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Result in R22
   * - ``make check-floorplan``
     - every item passed, the spare rules included; 41 spare gates held by
       a flop of their own
   * - ``make scan-flush``, ``make scan-flush-final``
     - all 8 chains passed on the placed and on the finished netlist
   * - ``make check-gating``
     - 97.7% (7,366 of 7,542 flops, 120 of them spare flops; 97.6% without)
   * - ``make check-power``
     - idle 9.4% and 6.1% of full, one plane 43.4% and 48.3%; spares 0.070
       mW idle, 1.710 uW a spare clock gate
   * - ``make check-xcheck``, ``make check-grid-current``
     - pass; grid current 0.653 of the limit
   * - ``make check-clock-tree``
     - ``clk`` 1.988 to 2.649 ns at the slow corner (spread 0.661 ns)
   * - ``make check-views``, ``make check-pins``
     - 28 of 28; 176 signal pins and the size equal to the pin table and
       outline
   * - ``make check-pixel-out``
     - both planes EQUIVALENT in mode reset
   * - ``make equivalence``
     - synthesized and placed netlists equivalent to the RTL

``make drc-full`` ran beside ``make signoff`` in the same build folder, with
make told to take the GDS as built (``r22_drc_full.txt``): 862 rules, 0
markers, in 3,068 s. The kit's density rules were not run.

``make spare-trial`` on a copy of the R22 layout took the first gate of the
``pix0`` group off its hold flop onto a spare inverter with its input tied
low: 0 cells added, removed, resized or moved, 2 nets (100.5 um) routed
again with 0 router violations, and the gate's 7 flops clocked at 2.406 ns
before and after. It failed, as it should, on a copy whose inverter output
already drove a net.

Chain 7 in ``shift`` (review finding G5): the stitch put the ``reg`` group at
positions 81 to 84, and the chain's first flop is ``u_reg_port.rdata_q[26]``
at 0.489 ns against the mean of the 87 port registers, 0.491 ns, at the slow
corner without derates; the four spare flops stand at 0.421 ns. Sign-off's
``clocks`` check in ``shift`` gave the widest of them 0.118 ns from the mean,
against 1.2 ns.

Pixel Port Arcs
===============

The largest change of each pixel port arc of the ``func`` views of R22
against releases 1.1 and 1.2, over the arc's table, as
``tools/view_changes.py`` reads them (a positive change makes the block
slower or asks more of the chip):

.. list-table::
   :header-rows: 1
   :widths: 26 22 13 13 13 13

   * - Ports
     - Arc
     - Slow, against 1.1
     - Fast, against 1.1
     - Slow, against 1.2
     - Fast, against 1.2
   * - ``pix0_tready``
     - setup
     - +0.240 ns
     - +0.113 ns
     - -0.101 ns
     - +0.067 ns
   * - ``pix0_tready``
     - hold
     - -0.227 ns
     - -0.101 ns
     - -0.160 ns
     - +0.072 ns
   * - ``pix1_tready``
     - setup
     - +0.278 ns
     - +0.114 ns
     - +0.215 ns
     - +0.090 ns
   * - ``pix1_tready``
     - hold
     - +0.171 ns
     - +0.126 ns
     - +0.180 ns
     - +0.123 ns
   * - Plane 0 outputs
     - ``clk`` to output
     - -0.188 to +0.087 ns
     - +0.072 to +0.111 ns
     - -0.300 to +0.080 ns
     - -0.100 to +0.108 ns
   * - Plane 1 outputs
     - ``clk`` to output
     - -0.227 to -0.114 ns
     - -0.073 to +0.095 ns
     - -0.304 to -0.129 ns
     - -0.100 to +0.089 ns

The ``tready`` change is the third attempt at the aim of 0.03 ns against
release 1.1, and the aim stays open at 0.278 ns. The ``pix0_tready`` setup
arc fell from +0.816 ns (R18) to +0.240 ns. Both ``tready`` setup paths now
end at the FIFO count, as in release 1.1; the ``pix1_tready`` path there is
0.18 ns longer than release 1.1's at the slow corner (a ``nand2b``,
``o21ai`` and ``inv_2`` driving six loads, then a chain of ``a221oi`` gates,
where release 1.1 has a ``nor2b``, ``o21ai``, ``inv_2`` and ``xor2``), since
synthesis maps the same RTL into other gates in the 2.0 netlist. The
clock-to-output arcs move with the new tree's arrival at each stream
register; no pixel output carries a hold buffer in R22, where 31 did in
trial L11.

Release 1.2 Against 2.0
=======================

The table below sets release 2.0 (R22) against release 1.2 (R15 and R16)
and the candidate of R18. Timing is sign-off's, with 5% derates, and the
clock spread is ``make check-clock-tree``'s without derates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2
     - Candidate, R18
     - Release 2.0, R22
   * - Placed cells, without the spares
     - 53,427
     - 54,415, 53,354
     - 54,661, 53,600
   * - Synthesized cells (sign-off ``size``)
     - 47,716
     - 47,612
     - 47,599
   * - Spare flops, spare clock gates
     - none
     - 120, 41 (``GATE`` tied)
     - 120, 41 (``GATE`` on a hold flop)
   * - Setup, ``func``, slow, typical, fast
     - +0.634, +2.974, +3.656 ns
     - +0.955, +2.945, +3.497 ns
     - +0.822, +2.821, +3.564 ns
   * - Setup, ``shift``, slow
     - +18.869 ns
     - +18.806 ns
     - +18.925 ns
   * - Hold, fast
     - +0.038 ns
     - +0.037 ns
     - +0.014 ns
   * - ``constrained``
     - pass
     - open, 61 untimed scan data pins in each mode
     - pass, 19 of 19
   * - ``clk`` arrivals at the slow corner
     - 1.723 to 2.606 ns, spread 0.883 ns
     - 1.805 to 2.574 ns, spread 0.769 ns
     - 1.988 to 2.649 ns, spread 0.661 ns
   * - Pixel port arcs against release 1.1, slow corner
     - up to 0.19 ns
     - up to 0.82 ns (``pix0_tready`` setup)
     - up to 0.278 ns (``pix1_tready`` setup)
   * - Full load, standard cells
     - 33.262 mW
     - 34.243 mW
     - 34.315 mW (0.088 mW booked to the spares)
   * - One plane, share of full, without and with SRAMs
     - 42.5%, 47.8%
     - 43.6%, 48.4%
     - 43.4%, 48.3%
   * - Idle, share of full, without and with SRAMs
     - 8.1%, 5.2%
     - 9.3%, 6.1%
     - 9.4%, 6.1% (0.070 mW booked to the spares)
   * - Flops behind a clock gate
     - 97.4% (7,218 of 7,410)
     - 97.8% (7,366 of 7,534)
     - 97.7% (7,366 of 7,542)
   * - Scan chains
     - 1,043 flops (chain 6: 1,069) and 83
     - 1,064 flops (chain 3: 1,063) and 87
     - 1,065 flops and 87
   * - IR drop, grid current
     - 0.079%, 0.702 of the limit
     - 0.081%, 0.669 of the limit
     - 0.106%, 0.653 of the limit
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20 (R16)
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20

R23: Release Run
================

R23 ran ``make signoff`` at the release commit 7dd253a in a fresh clone with
an empty build folder, and then ``signoff run --release`` on the same build
with its own output folder, once the whole run of ``make signoff`` had given
its verdict (``r23_signoff.txt``). It built the same layout as R22 (DEF
sha256 a7d031b1...). ``make signoff`` ended as below, with every project
script after it passing (the floorplan check, both scan flushes, gating,
power, xcheck, grid current, clock tree, views 28 of 28, the abstract pins,
the ``mpr_pixel_out`` proof and both equivalence proofs).

.. code-block:: text

    PASS  faults       11 of 11 items passed, 1255 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS chaves_mpr: 31 passed; not applicable: frozen, rebuilt, levels

``record`` compared the figures with those that R22 wrote to
``runs/signoff.csv``, 20 of 20 equal. The release run on the same build
ended as below. The release bars leave
nothing open, and nothing was. Sign-off noted that the kit's extra DRC rules
are not run in a release of over 10,000 cells; ``make drc-full`` ran them on
the same layout in R22.

.. code-block:: text

    PASS  faults       11 of 11 items passed, 1385 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS chaves_mpr: 31 passed; not applicable: frozen, rebuilt, levels

The release commit is tagged ``release-2.0``.
