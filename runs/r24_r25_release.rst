.. ============================================================================
.. r24_r25_release.rst
.. Release 2.1: metal-only patch, trial layouts, recorded and release runs
.. ============================================================================

=================================================
R24 and R25: Release 2.1, a Metal-Only ECO on 2.0
=================================================

Release 2.1 fixes finding V7 of the release 1.2 review on the finished 2.0
layout by metal alone, with the 2.0 spare cells, and sets ``ID`` to
revision 3 (Chaves-MPR Block Specification, section 15). This record covers
the patch stage, its three trial layouts, the recorded run R24 of both
releases and the release run R25.

Patch
=====

``make VARIANT=eco`` copies the frozen sources into ``build/eco/src``,
applies the patches of ``eco/``, synthesizes the copy with the release 2.0
script and compares the new netlist with the 2.0 netlist register by
register (``tools/eco_compare.py``). The comparison named 18 registers:

.. code-block:: text

    added u_pixel_out0.frames_q[0..4], u_pixel_out1.frames_q[0..4]
    added_gate u_pixel_out0.u_frames_gate.u_gate, u_pixel_out1.u_frames_gate.u_gate
    changed u_regs.read_data_q[0], u_regs.read_data_q[16]
    removed u_pixel_out0.start_q, waiting_q; u_pixel_out1.start_q, waiting_q

The first form of the comparison stopped on "some registers are undecided":
its eqcheck call ended at the first difference and left 4,340 points
unchecked. A sweep over every point (``search: points``) named the failing
points, and left the point of ``read_data_q[16]`` uncompared because it
rests on the added count. The script now finds such registers by a walk of
the new netlist from each added register.

``flow/eco_patch.tcl`` works on a copy of the finished 2.0 database, after
2.0's timing ECO stage (finding H1), and stops unless the comparison names
exactly these registers. It takes 70 spare cells (section 15.4 of the
specification), connects 108 nets and routes those alone, with every other
net set special for the router and set back afterwards. No cell is added,
removed, resized or moved, the router reports no violation, and the stage
writes the finished 2.1 database, DEF and GDS with the list of used spares
for the floorplan check.

Trial Layouts
=============

The trials ran in the project checkout. The figures are the flow's own after
extraction, in its flow mode, at the slow corner for setup and the fast
corner for hold.

.. list-table::
   :header-rows: 1
   :widths: 7 45 12 12 12 12

   * - Trial
     - Change
     - Setup (ns)
     - Hold (ns)
     - Other nets rerouted
     - Masks changed
   * - E1
     - ``ID`` bit 0 from the ``regs`` group, patch nets on any routing layer
     - +0.566
     - +0.014
     - 0
     - not read
   * - E2
     - ``ID`` bit 0 from the group nearest its flop (``grid_8_1``)
     - +0.821
     - +0.014
     - 0
     - Metal1 to Metal5, Via1 to Via4
   * - E3
     - Patch nets on Metal2 to Metal4; the layout of R24
     - +0.821
     - +0.014
     - 0
     - Metal1 to Metal5, Via1 to Via4

In E1 the worst path of the whole layout in flow mode became the one into
``read_data_q[0]``: the ``regs`` group stands at the centre of the read data
register, about 600 um from bit 0's flop, so bit 0's data crossed 600 um on
a ``sg13g2_nand2_1`` to the spare NOR (1.036 ns, slew 1.249 ns at the slow
corner) and back on a ``sg13g2_inv_1`` (0.654 ns). In E2 the NOR and the
inverter come from ``grid_8_1``, about 100 um from the flop, and the worst
path is that of 2.0 again. The frame start of each plane crosses about 2
mm from the walker to its plane group on one ``sg13g2_buf_4`` of the grid
group beside the walker. On E3 its setup slack is +3.26 ns (plane 0) and
+3.44 ns (plane 1) at the slow corner, in the layout tool's timing on the
nominal extraction, with the buffer driving 0.31 pF at a slew of 0.48 ns.

E2 drew 228 Metal5 wire pieces and 285 Via4 cuts for the patch. E3 keeps
the patch nets on Metal2 to Metal4, but the 2.0 wires of the 50 nets whose
pins change are taken away, and two of them (``_009936_`` and ``net13851``)
had Via4 and Metal5 pieces, so Metal5 and Via4 still change: 8 Metal5
shapes and 11 Via4 cuts go, and none are added. ``frozen`` therefore holds
only the grid's TopVia1 and TopMetal1 (and the empty TopVia2 and TopMetal2)
as layers.

R24: Recorded Run of Both Releases
==================================

R24 ran ``make all signoff SIGNOFF_ARGS=--record`` at dfdbbdf in a fresh
clone with an empty build folder. ``make all`` built release 2.0 and then
release 2.1 from it. The finished 2.0 DEF equals R22's, which the patch
stage's record of its start gives:

.. code-block:: text

    d03c9c4ab05546121a29a9ff92dd40ffdc95c329b968553a01f9b9eee6d2c101  build/pnr/final.odb
    a7d031b1e33f76bd4f4e94b6d0b91b676f55be446c682cd2f4c99d63eec08d13  build/pnr/final.def

The 2.1 DEF (sha256 3e487458...) equals that of E3 in the project build
folder, on which ``make VARIANT=eco drc-full`` ran (862 rules, 0 markers,
``r24_drc_full.txt``). ``make signoff`` then signed off release 2.0 and
release 2.1, each followed by its project scripts (``r24_signoff.txt``).

Both configurations ended with SIGNOFF PASS: release 2.0 with 30 checks
(faults 11 of 11), release 2.1 with 31 (``frozen`` 10 of 10 items, goals 8
of 8, faults 5 of 5), no pending row in either, and the record written for
both. Every project script of release 2.0 passed. Of release 2.1's, every
one passed but the project's own equivalence proof, which proved the 2.1
synthesized netlist equal to the patched RTL and then ended on the finished
2.1 netlist with:

.. code-block:: text

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers
    was found; name the reset, which may be reg_rst_n=0, rst_n=0: without it
    the candidate may start in a state that the golden lacks

Its report leaves 120 spare flops and 41 spare clock gates of the candidate
without a partner, as in 2.0, but now ten of those flops and two of those
gates carry the count, and eight of the RTL's count bits and both count
gates found no partner. Sign-off's ``equiv`` (the 2.1 netlist against the
synthesized one) and ``rtl`` (the 2.1 netlist against the patched RTL)
passed on the same netlist.

Three more attempts ran after R24 on copies of the job in the project build
folder, each on four cores with eqcheck's budget of 2,400 s, and each ended
INCONCLUSIVE. A hint netlist with the ten used spare flops named as the
RTL's count registers ended after 2,400 s with no relation found, 8 count
bits still without a partner and 16,388 points undecided. The same hint
with the two used spare gates also named as the RTL's count gates ended the
same way. The job with the resets named (``rst_n`` and ``reg_rst_n`` low
for two cycles) ran out of its relation search's share of the budget at
2,013 s.

The Project's Proof of the 2.1 Netlist
--------------------------------------

Seven more jobs ran on copies of the same inputs (the 2.1 layout of the
project build folder, whose DEF equals R24's), each on four threads with a
budget of 3,600 s:

.. list-table::
   :header-rows: 1

   * - Job
     - Change to the R24 job
     - Result
   * - Q1
     - ``clock_gates: as_enables``
     - INCONCLUSIVE after 13 minutes, the same count bits without a partner
   * - Q2
     - Q1 with ``unread: spare``
     - refused by eqcheck: ``unread: spare`` needs a reset on every
       register, which the SRAM capture registers lack
   * - Q3
     - Q1 with the resets named
     - stopped after 20 minutes, when Q6 had passed
   * - Q4
     - Q1 with the synthesis ladder naming the used spare flops for the
       count bits
     - INCONCLUSIVE, the same count bits without a partner
   * - Q5
     - the ladder of Q4 alone
     - INCONCLUSIVE, the same count bits without a partner
   * - Q6
     - none; the copy of the netlist gives the ten used spare flops, their
       ``Q`` nets and the two used spare gates the names that synthesis
       gives the count registers and gates
     - EQUIVALENT in 50 s
   * - Q7
     - Q6 on a copy whose plane 0 count bit 0 takes its own ``Q``
     - NOT-EQUIVALENT at ``reg_rdata[16]``, the difference at the count's
       bit 0

The count moves little on random cycles: a bit changes only when that many
frames wait, and no bit changes without a frame start. In R24 eqcheck found
no partner by behaviour for plane 0's bit 4 and plane 1's bits 1 to 4, and
took plane 1's bit 0 for a constant; Q1, Q4 and Q5 left plane 0's bits 3 and
4 and plane 1's bits 2 to 4 without one. Names in the ladder did not help;
in these runs eqcheck paired registers by the names in the netlists, of the
flops and their nets, or by behaviour. ``tools/equivalence.sh`` now makes the renamed copy of Q6
when ``EQUIV_SPARE_MAP`` names the spare groups (``make VARIANT=eco`` sets
it for the proof of the 2.1 layout). It finds each used flop from the
patch's net on its ``D`` and the gate from the patch's enable, and it stops
unless each new name is absent from the netlist, every count bit is found
once, and the copy turns back into the netlist with the old names put back.
Only names change, so the proof holds for the netlist itself.

``make VARIANT=eco equivalence-fault`` is one of release 2.1's project
scripts. Q7's copy cannot serve it, because the script's renaming finds no
flop for bit 0 once its ``D`` leaves the patch's net, and stops before the
proof (a first form of the target took that stop for the fault's exit 1 and
passed; it now also reads the verdict from the report). Its bad copy
(``tools/equivalence_fault.py``) keeps the nets on the ``D`` pins and has
the inverter that drives ``eco_pix0_next_0`` read bit 1's ``Q`` instead of
bit 0's, and the target passes only on exit 1 with the verdict
NOT-EQUIVALENT.

``make VARIANT=eco equivalence`` then ran in the project build folder with
the changed script: both proofs EQUIVALENT (the 2.1 synthesized netlist and
the finished 2.1 netlist against the patched RTL, in 19 s and 49 s), and
``make VARIANT=eco equivalence-fault`` ended NOT-EQUIVALENT on its bad copy,
with paired registers found to differ and no port trace given:

.. code-block:: text

    equivalence.sh: 22 spare names replaced (spare_names.txt)
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
    of mode replace, with registers free (not paired one to one), ...
    equivalence_fault: eco_pix0_next_0 now inverts spare_pix0_flop_2_scan_q
    instead of spare_pix0_flop_1_scan_q
    diagnosis: no trace: runs made paired registers differ, but no port showed it
    Verdict: NOT-EQUIVALENT (exit 1)
    equivalence-fault: PASS, the bad copy ended NOT-EQUIVALENT

The release run R25 runs them again from a fresh clone.

The table below compares the two releases as R24 built them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Cells added, removed, resized, moved against 2.0
     -
     - 0, 0, 0, 0 (goals at most 0)
   * - Nets rerouted
     -
     - 108, the nets that the patch connects (goal at most 216);
       ``r24_rerouted.txt`` lists them
   * - Base layers, clock tree, ports, pins, pin order, outline, TopVia1,
       TopMetal1
     -
     - no change
   * - Masks changed (``make VARIANT=eco check-masks``)
     -
     - Metal1 to Metal5, Via1 to Via4; no base layer
   * - Spares used
     - none of 1,061
     - 70: 33 of ``pix0``, 33 of ``pix1``, 3 of ``grid_8_1``, 1 of
       ``grid_9_2``
   * - Setup, ``func``, slow, typical, fast
     - +0.822, +2.821, +3.564 ns
     - +0.822, +2.821, +3.564 ns
   * - Setup, ``shift``, slow
     - +18.925 ns
     - +18.925 ns
   * - Hold, fast
     - +0.014 ns
     - +0.014 ns
   * - Full load, cells and SRAMs
     - 34.315 and 18.096 mW
     - 34.319 and 18.096 mW
   * - One plane, share of full, cells alone and with SRAMs
     - 43.4%, 48.3%
     - 43.4%, 48.3%
   * - Idle, share of full, cells alone and with SRAMs
     - 9.4%, 6.1%
     - 9.4%, 6.1%
   * - Flops behind clock gates
     - 97.7% (7,366 of 7,542)
     - 97.7% (7,366 of 7,542)
   * - Static IR drop
     - 0.106%
     - 0.106%
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - RTL compare points on random cycles
     - 229 of 23,810
     - 207 of 23,828

The 2.1 power figures are those of ``make VARIANT=eco check-power`` in R24.
Full-load cell power is 0.004 mW above 2.0's, and the shares of the two
other loads are unchanged. The mutants check drew survivors 3 and 7 in both
configurations, the two that release 2.0's README explains, and no mutant
of the 2.1 count; 24 hand mutants of the count, its gate and bit 16 fail
the patched bench (Chaves-MPR Block Specification, section 10). The random
compare points move between runs of the same netlist (206 in R22 and R23,
229 in R24 for release 2.0).

R25: Release Run
================

R25 ran ``make signoff`` at the release commit e947c19 in a fresh clone with
an empty build folder (2 h 17 min), and then ``signoff run --release`` on
the same build for each configuration, each with its own output folder and
one sign-off run at a time: release 2.0's started once release 2.1's run of
``make signoff`` had given its verdict, while its project scripts ran, and
release 2.1's after release 2.0's (``r25_signoff.txt``). It built the same
layouts as R24:

.. code-block:: text

    a7d031b1e33f76bd4f4e94b6d0b91b676f55be446c682cd2f4c99d63eec08d13  build/pnr/final.def
    3e4874588b1ac409fb653c503661277d32c46280bf0499d6a3ad51f9d62e240f  build/eco/pnr/final.def

``make signoff`` ended with SIGNOFF PASS in both configurations, and every
project script after each passed, ``make VARIANT=eco equivalence`` (both
proofs EQUIVALENT, 22 spare names replaced) and ``equivalence-fault``
(NOT-EQUIVALENT on the bad copy) included:

.. code-block:: text

    PASS  faults       11 of 11 items passed, 1942 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS chaves_mpr: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  frozen       10 of 10 items passed, 489 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       5 of 5 items passed, 104 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS chaves_mpr_eco: 32 passed; not applicable: rebuilt, levels

``record`` compared the figures with those that R24 wrote to
``runs/signoff.csv``, 20 of 20 equal in each configuration. The mutants
check caught 28 of 30 in each (survivors 3 and 7, control 20 of 20), and
the RTL check left 229 (2.0) and 207 (2.1) compare points on random
cycles, as in R24. The release runs on the same build ended as below. The
release bars leave nothing open, and nothing was.

.. code-block:: text

    signoff run signoff/chaves_mpr.toml --release (47 min 52 s)
    PASS  faults       11 of 11 items passed, 1716 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS chaves_mpr: 31 passed; not applicable: frozen, rebuilt, levels
    signoff run signoff/chaves_mpr_eco.toml --release (19 min 25 s)
    PASS  frozen       10 of 10 items passed, 416 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       5 of 5 items passed, 88 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS chaves_mpr_eco: 32 passed; not applicable: rebuilt, levels

Sign-off noted in both release runs that the kit's extra DRC rules are not
run in a release of over 10,000 cells; ``make drc-full`` ran them on the
same 2.0 layout in R22 and on the same 2.1 layout in the project build
folder (section R24, ``r24_drc_full.txt``), 862 rules and 0 markers each.

The release commit e947c19 is tagged ``release-2.1``.
