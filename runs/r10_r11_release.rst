.. ============================================================================
.. r10_r11_release.rst
.. Recorded run and release run of release 1.0
.. ============================================================================

======================================
R10 and R11: Release 1.0 from Scratch
======================================

R10 and R11 build release 1.0 twice from a fresh clone with an empty build
folder, each with sign-off's lock files beside it, so the lock check
compares them.

R10
===

R10 ran ``make all signoff SIGNOFF_ARGS=--record`` at commit 55af5ca, which
holds the digit-row multipliers, the mended fault and every closure change.
Make rebuilt the layout and the views in 5 minutes, and the run ended after
54 minutes with::

    SIGNOFF PASS chaves_mpr: 30 passed; not applicable: frozen, rebuilt, levels, record

The record check wrote its 18 figures to ``runs/signoff.csv`` instead of
comparing them. The faults check caught all 7 planted faults in 1,364 s. The
RTL-to-netlist check left 228 of 24,848 compare points on random cycles,
against 859 in R9, all in the range root's squares and the interpolator's
products. The ECO stage found the worst setup at +0.639 ns and the worst
hold at +0.059 ns, above its 10 ps margins, and passed the routed database on
unchanged. Every project script passed, and both equivalence proofs
(synthesized and placed netlist against the RTL) ended EQUIVALENT.
``r10_signoff.txt`` holds the verdict, the notes and the scripts' result
lines.

The figures moved from R9 as follows. The digit-row multipliers cost 1,153
synthesized cells and shortened the arc and interpolator paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - R9
     - R10
   * - Setup, slow corner
     - +0.479 ns
     - +0.639 ns
   * - Hold, fast corner
     - +0.059 ns
     - +0.059 ns
   * - Synthesized cells
     - 48,596
     - 49,749
   * - Placed cells
     - 57,273
     - 58,678
   * - Sign-off power
     - 51.76 mW
     - 53.09 mW
   * - IR drop
     - 0.094%
     - 0.078%
   * - Worst grid via
     - 0.627
     - 0.636
   * - Unproved compare points
     - 859
     - 228

The drc check with the kit's extra rules (``make drc-full``) ran on the R10
layout beside the whole run. It took 3,778 s, ran 862 KLayout rules and
passed with no marker in any of the nine rule databases
(``r10_drc_full.txt``). R11 built the same DEF byte for byte, so the result
holds for the release layout; the GDS files differ only in their date
stamps.

R11
===

R11 is the release run. A fresh clone of commit 00e1d47, which adds the
record and the layout picture to 55af5ca and changes no source, ran
``make signoff`` in an empty build folder. Make rebuilt the layout and the
views, ran the whole sign-off command at ten cores and then the project's
scripts, 57 minutes in all. The sign-off command ended with::

    PASS  faults       7 of 7 items passed, 1499 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS chaves_mpr: 31 passed; not applicable: frozen, rebuilt, levels

The record check compared R10's figures and found them equal, and the
routed DEF equals R10's byte for byte. The project's scripts printed the
same result lines as in R10. Then ``signoff run --release`` ran on the same
build in 37 minutes and ended with::

    SIGNOFF PASS chaves_mpr: 31 passed; not applicable: frozen, rebuilt, levels

Its report gives the verdict PASS with the release flag set and no check
left out. As a release of over 10,000 cells it left out the kit's extra DRC
rules, which ``make drc-full`` ran on the same layout (above).
``r11_signoff.txt`` holds the verdict lines of both runs and the scripts'
result lines.

CI (``.ci/run``) passed from a fresh clone of 00e1d47 with an empty
``HOME`` in 346 s, with its six checks passed and the lock check not
applicable outside the project's folder.

Nothing failed in R10 or R11, so nothing was fixed. Not run: the kit's
density rules (fill is left to the chip), gate-level simulation with cell
delays, and chip-level timing with the views.
