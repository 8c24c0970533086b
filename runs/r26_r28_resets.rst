.. ============================================================================
.. r26_r28_resets.rst
.. Reset and register-port mends: new layout, sign-off runs
.. ============================================================================

==========================================
R26 to R28: Reset and Register-Port Mends
==========================================

Five faults of release 2.1 in its resets and register handshake were mended
together in the sources, and the block was laid out anew (Chaves-MPR Block
Specification, section 16). The spare cells could not carry the change by
metal alone: the working geometry needs 800 flops with their reset pins
joined to the core reset tree, and the register port four new flops. This
record gives the faults, the tests that show them, the layout runs and the
sign-off runs R26 to R28.

Faults and Mends
================

Enable without a commit
    ``mpr_plane_walker``'s working geometry copy had no reset, and a plane
    enabled at a volume start started a frame from it whether or not a
    commit had been taken since the reset. The copy is now cleared by the
    core reset, with its clock gate open in reset.

Core reset against a register access
    ``mpr_regs`` clears its acknowledge with the core reset, but the fabric
    side's acknowledge synchronizer is cleared only by the port reset, so an
    acknowledge sampled before the reset still raised ``reg_ack``, during
    the reset or after it for a write that the reset had undone. A two-flop
    synchronizer of ``rst_n`` on ``reg_clk`` now holds the fabric side's
    take, answer, withdraw and finish from the fall of ``rst_n`` until the
    second ``reg_clk`` edge after its rise. A held request that the reset
    met after ``reg_ack`` rose is withdrawn only once the core has
    acknowledged it again, so ``reg_ack`` never falls early and the next
    request is taken at its F0. A trial that only cleared the synchronizer
    on a core reset lost that timing.

Acknowledge after a register-port reset
    The port reset cleared the acknowledge synchronizer to 0, which the
    fabric side took for an observed low. The same hold, on the port reset,
    makes it wait for two real samples. An access in flight at the reset
    still needs ``clk`` at 70 MHz or faster (``reg_clk`` at 50 MHz, each
    crossing within 8.51 ns). In zero-delay runs with ``clk`` at 20 to 60 ns
    the in-flight case failed from 25 ns, and the acknowledged case passed
    at 40 ns.

Grant assertion after a test-mode pulse
    ``grant_reaches_fifo`` looked back at the core reset sampled at 7
    edges, which a test-mode pulse between edges escapes. A counter of the
    assertion's own, cleared asynchronously by the reset, now guards it.

Reset pins in ``shift``
    The hold false paths of ``rst_n`` and ``reg_rst_n`` now apply outside
    ``shift``. In ``shift`` the pins are timed on their clocks with the
    shift budget and a minimum delay of 0, so recovery and removal are
    checked and the ``shift`` views carry both arcs.

Tests
=====

Each mend has a test that fails on the release 2.1 RTL (``rtl/`` of e947c19
with ``eco/rtl.patch``) and passes on the release 3.0 RTL. The first three
are in the project's reset bench (``tb/chaves_mpr_resets_tb.sv``, ``make
bench-resets`` and ``make bench-resets-before``, under Poppy), and the
fourth is the locked bench's ``core_reset`` run, built in Verilator with the
frame count patch. The fifth is a constraint, seen in the views and in
sign-off's ``slack``.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Test
     - Release 2.1 RTL
     - Release 3.0 RTL
   * - ``enable_no_commit``
     - fails 8 of 8 runs: ``FRAME_COUNT`` reads 2 in four states; from a
       random two-state start 4,182 and 4,183 pixels leave and 770 of 2,048
       beats are taken; after a core reset plane 1 sends 72 pixels
     - passes 8 of 8
   * - ``core_reset_access``
     - fails 146, 149, 150 and 139 of 300 points over four seeds
     - passes 1,200 of 1,200
   * - ``port_reset_ack``
     - fails 5, 7 and 4 of 384 points, all with an 18 ns ``clk``
     - passes 1,152 of 1,152
   * - locked ``core_reset`` run
     - ``grant_reaches_fifo`` fails after the test-mode pulse
     - passes

Typical failures on the release 2.1 RTL:

.. code-block:: text

    power_up, plane 0 FRAME_COUNT: read 10c gave 00000002, expected 00000000
    write delta 1.7 L 29.59: ... reset 1808.173-1837.767 ack 1847.040 ...:
        reg_ack rose before the core left reset at 1849.023
    acknowledged clk 18.00 ns ...: reg_rdata 0000a154 at reg_ack, expected Y 00005154 (X 0000a154)
    %Error: chaves_mpr.v:622: Assertion failed in chaves_mpr_tb.dut.grant_reaches_fifo

In four states the unknown working copy of the release 2.1 walker reaches no
output, so ``enable_no_commit`` fails there on ``FRAME_COUNT`` alone; the
random two-state starts show the frames. ``core_reset_access`` sweeps the
reset from 0.3 to 104.6 ns after the access edge: up to 35 ns every reset
meets a pending request, since ``reg_ack`` rises at least 40 ns after that
edge, and the later points reach writes acknowledged before the reset, with
``reg_req`` still held or already seen low. With ``clk`` at 20 to 60 ns, in
a copy of the bench that was not kept, the release 3.0 RTL failed
``port_reset_ack`` in the in-flight case from 25 ns and passed the
acknowledged case at 40 ns, as the bound in the Interface Specification,
section 7, gives.

Layout Runs
===========

The fold of the 2.1 sources changed the line counter cells that the
floorplan puts in the pixel-gap fence: each plane's frame count (5 flops)
and its clock gate replace the 2.0 flag and start flop, 24 cells a plane
where the floorplan expected 20, and the first floorplan stopped on that
count. The first placement then put the input skid register against the
top of the beam-gap fence, where the beam spare group, laid out upwards,
found no site for 84 of its 108 cells. Taking the side with more rows
placed the group 106.8 um from its registers, which the floorplan check's
spare rule refuses (at most 100 um). CI of 450f12c showed it, and the
planted faults of R26 that run the floorplan check failed on it too. The
group now keeps its rule and, only when that finds no site, takes the rows
around its registers' centre: 6.7 um from them.

R26 ran ``make signoff SIGNOFF_ARGS=--record`` in the project build folder
on the sources of 450f12c (``r26_signoff.txt``). Besides the spare rule,
``power`` and ``ir`` refused the workload name, since the bench's runs now
carry ``+cases=build/src/tests/cases`` and are named ``test=workload,
cases=cases``, and the grid current fault, which reads the ir results,
failed with them. The mutants check left a new survivor in control logic,
``u_port_reset.stage1`` stuck at 1, which releases the fabric side one edge
early: the locked bench allowed ``reg_ack`` from the sixth ``reg_clk`` edge
after ``reg_rst_n`` rises, the timing before the fabric side waited for two
acknowledge samples. ``tb/port_release.patch`` moves that edge to the
eighth, and the mutant, applied by hand, then fails ``port_reset``. The
project scripts after R26 were stopped, since the first of them rebuilt the
placement from the spare group fix committed meanwhile.

R27 ran ``make all signoff SIGNOFF_ARGS=--record`` in a fresh clone of
f1fcda5, fast-forwarded to 3b4adb4 (the workload name) before the sign-off
(``r27_signoff.txt``). The mutants check caught 28 of 30 and 20 of 20 in
control logic, mutant 108 by ``port_reset``, and every check but ``slack``
passed. ``slack`` failed on removal in ``shift`` at the fast corner:

.. code-block:: text

    fail removal/shift/fast_1p32V_m40C: -0.006216 ns (at least 0), rst_n to
        u_core_reset.stage1$_DFF_PN0_/RESET_B; 2 of 2112 endpoints miss, by 0.01202 ns in all

In ``shift`` the pin reaches the reset synchronizer's own flops by a short
path, and the flow mode that the layout stages read kept the hold false
paths of ``func``, so no stage repaired it; R26's layout met it by chance. The flow mode now gives both pins a minimum input delay of 0 on
their clocks. The clone of R27 stood outside the project's parent folder, so
``lock`` found no lock to compare; R28's clone stands beside the project.
R27 was stopped during the planted faults, and its ``make drc-full`` with
it.

R28: Recorded Run
=================

R28 ran ``make all signoff SIGNOFF_ARGS=--record`` in a fresh clone of
aa53e55 beside the project, with an empty build folder, and ``make -o
build/pnr/final.gds drc-full`` on the same layout once the layout was built
(``r28_signoff.txt``, ``r28_drc_full.txt``). The flow's hold repair now put
a delay cell on ``rst_n`` ahead of the reset synchronizer, and removal in
``shift`` holds with +0.119 ns there at the fast corner. Sign-off ended as
below, and every project script after it passed.

.. code-block:: text

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       11 of 11 items passed, 2014 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chaves_mpr: 30 passed; not applicable: frozen, rebuilt, levels, record

``runs/signoff.csv`` holds R28's figures. The main figures are listed below
against release 2.1's (R24, the 2.0 layout with the ECO).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1 (R24)
     - Release 3.0 (R28)
   * - Setup, ``func``, slow / typical / fast
     - +0.822 / +2.821 / +3.564 ns
     - +0.916 / +2.788 / +3.432 ns
   * - Setup, ``shift``, slow
     - +18.925 ns
     - +15.255 ns, the reset pins now on the 16 ns budget
   * - Hold, fast
     - +0.014 ns
     - +0.015 ns
   * - Placed cells (without the spares)
     - 54,661 (53,600)
     - 54,748 (53,687)
   * - Cell area
     - 940,108 um2
     - 939,611 um2
   * - ``clk`` spread at the slow corner
     - 0.661 ns
     - 0.673 ns (1.911 to 2.584 ns)
   * - Static IR drop, VDD
     - 0.106%
     - 0.081%
   * - Grid current
     - 0.653 of the limit
     - 0.718 of the limit
   * - Idle / one-plane over full load, cells alone
     - 9.4% / 43.4%
     - 9.1% / 43.2%
   * - Flops behind clock gates
     - 97.7% (7,366 of 7,542)
     - 97.7% (7,376 of 7,552)
   * - Coverage, lines and branches
     - 100%, 632 and 288
     - 100%, 640 and 293
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - RTL compare points on random cycles
     - 207 of 23,828
     - 230 of 23,840
   * - DRC with the extra rules (``make drc-full``)
     - 862 rules, 0 markers
     - 862 rules, 0 markers

The surviving mutants are 3 and 7, as in every run since R17. The project
scripts were the floorplan check (all passed, the beam group 6.7 um from
its registers), the scan flush of the placed and the finished netlist (8
chains, 7,552 flops), the project checks, the views (28 of 28), the
abstract's pins, the proofs of ``mpr_pixel_out`` against release 2.0's unit
and the 2.1 reference with their three bad copies refused, the reset bench
(3 of 3), both equivalence proofs (EQUIVALENT) and the spare trial.

Not run: ``signoff run --release``, since release 3.0 is not cut, and the
kit's density rules, which the block leaves to the chip.
