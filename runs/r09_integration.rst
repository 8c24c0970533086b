.. ============================================================================
.. r09_integration.rst
.. First whole run of the closure changes
.. ============================================================================

==================================
R9: Closure Changes in a Whole Run
==================================

R9 rebuilt the block from an empty build in a scratch clone at commit
7609053, with the fixed outline and pin table, the flow timed on sign-off's
libraries and extraction, the ECO stage, the shift-mode views and the planted
faults, and ran ``make signoff``. The RTL was the R7 RTL with the grant
assertion mended. Sign-off ended with SIGNOFF FAIL, with 28 checks passed and
two failed::

    FAIL  faults       6 of 7 items passed, 1458 s
            fail clock_tree_missing: the command exited with 0 and did not print 'so no tree is built'
    FAIL  record       18 of 20 items passed, 0 s
            fail power_mw: 51.762, recorded as 53.129 (within 1.06)
            fail setup_slack_ns: 0.47928, recorded as 0.73759 (within 0.17)

The lock check was not applicable in the scratch clone, which has no locked
files beside it. Every project script passed on the layout.

Planted clock tree fault
========================

The fault removes the ``clk`` tree from the database after clock tree
synthesis and hangs every sink on the port, and the clock tree check must
then report that no tree is built. It walked buffers only. On this layout the
tree builder made the trunk of ``sg13g2_inv_16`` cells, so the walk removed
the root buffer alone, the port drove one inverter, and the check passed. The
fault now removes inverters as well (commit 2e26c27). On the R9 tree it
removes 167 cells, leaves 386 pins on the port, and the check stops with
``port clk drives 386 pins, so no tree is built``.

Setup and power
===============

The setup slack at the slow corner fell from +0.738 to +0.479 ns, on the
same interpolator range path. The flow now repairs against the flow
platform's cell Liberty, which sign-off reads. R7 repaired against the kit's
newer Liberty, which is slower on this design (0.29 ns on the R7 layout, see
R8), so R7 was upsized beyond what sign-off needs. The ECO stage found
nothing under its 10 ps margins and passed the routed database on unchanged.
Sign-off power fell from 53.13 to 51.76 mW with the smaller cells.

Both figures move the record by more than its 2% bound, so the next whole
run records them again (``--record``).

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
     - R9
   * - Setup, slow corner
     - +0.738 ns
     - +0.479 ns
   * - Hold, fast corner
     - +0.069 ns
     - +0.059 ns
   * - Placed cells
     - 58,256
     - 57,273
   * - Sign-off power
     - 53.13 mW
     - 51.76 mW
   * - IR drop
     - 0.084%
     - 0.094%
   * - Worst grid via
     - 0.693
     - 0.627
   * - Power, idle and one plane over full (cells)
     - 9.8%, 41.8%
     - 10.6%, 41.7%
