.. ============================================================================
.. release_notes.rst
.. Chaves-MPR release notes
.. ============================================================================

========================
Chaves-MPR Release Notes
========================

1 Release 2.1
=============

1.1 Release
-----------

Release 2.1 is a metal-only revision of release 2.0. Its base layers are
release 2.0's, and the change is made with 70 of the 2.0 spare cells in the
metal layers (Chaves-MPR Block Specification, section 15). Bit 16 of each
plane's ``LINES_OUT`` is now set while a started frame waits for its first
pixel, which fixes finding V7 of the release 1.2 review, and ``ID`` reads
0x4D505203, revision 3. A chip that has taken release 2.0 takes release 2.1
with new metal masks, and the pins, the outline and the abstract are
unchanged (Chaves-MPR Integration Notes, section 12).

Release 2.1 is cut at commit e947c19, tagged ``release-2.1``. Run R24
(``make all signoff SIGNOFF_ARGS=--record`` in a fresh clone of dfdbbdf
with an empty build folder) recorded both releases (section 1.4). The
release run R25 ran ``make signoff`` and then ``signoff run --release`` on
both configurations in a fresh clone of e947c19 with an empty build folder:
every run ended with SIGNOFF PASS, and every project script passed.

1.2 Changes Against Release 2.0
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Bit 16 of ``LINES_OUT``
     - Set while a frame has started and its first pixel has not left, from
       a 5-bit count of such frames in each ``mpr_pixel_out``. The count
       takes the frame start alone, not the ``FRAME_COUNT`` enable, and
       bit 16 takes the recorded ``tuser`` transfer into account, so every
       read returns the value from before its access edge.
   * - ``ID``
     - 0x4D505203 (0x4D505202 in release 2.0)
   * - Layout
     - 70 spare cells used (33 from each plane group, 4 from two grid
       groups), 108 nets connected and routed, with every other net held.
       No cell added, removed, resized or moved.
   * - Masks
     - Metal1 to Metal5 and Via1 to Via4 change. TopVia1, TopMetal1 and
       every base layer are release 2.0's.
   * - Timing views
     - Every arc table within 3.2 ps of release 2.0's in ``func`` and 7.4 ps
       in ``shift``
   * - Bench
     - A part at the end of ``lone_rate`` runs the V7 sequence, a ``tready``
       sweep of 1 to 12 edges after the frame start, reads placed at and
       one edge after a ``tuser`` transfer and a frame start, and 16 waiting
       frames. Release 2.0 fails 19 of its reads, each on bit 16 alone.

1.3 Targets of the Change
-------------------------

The change's own targets are goals of its sign-off configuration, on the
figures of sign-off's ``frozen`` check against the finished 2.0 DEF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Target
     - R24
   * - Cells added, removed, resized, moved
     - 0 each
     - 0, 0, 0, 0
   * - Nets rerouted
     - at most 216, twice the 108 nets that the patch connects
     - 108
   * - Base layers, clock tree, ports, pins, pin order, outline, TopVia1,
       TopMetal1
     - no change
     - no change

1.4 Sign-off
------------

R24 ran every sign-off check of both configurations on the finished 2.0
layout and the 2.1 layout made from it, and every project script of each.
Both configurations ended with SIGNOFF PASS, and every project script passed
but one: the project's own proof of the finished 2.1 netlist against the
patched RTL ended INCONCLUSIVE, while sign-off's ``equiv`` and ``rtl``
passed on that netlist. After R24 that proof reads a copy of the netlist in
which the used spare flops, their nets and the used spare gates have the
names that synthesis gives the RTL's count registers and gates, with a check
that only names change; on the same layout it ended EQUIVALENT, and on a
copy whose plane 0 count bit 0 takes the complement of bit 1 NOT-EQUIVALENT
(``make VARIANT=eco equivalence-fault``). R25 built the same two layouts
(equal DEFs) at the release commit, with every project script passing, that
proof and its bad copy included, and sign-off's ``record`` found 20 of 20
figures equal to R24's in each configuration.
The finished 2.0 DEF equals R22's (sha256 a7d031b1...), so the patch started
from the layout of the 2.0 release. Every locked limit holds on the 2.1
layout: setup +0.822 ns at the slow corner, hold +0.014 ns at the fast
corner, ``shift`` +18.925 ns, the three power loads (idle 9.4% of full,
6.1% with the SRAMs; one plane 43.4% and 48.3%), 97.7% of the flops gated,
full scan flushed on the 2.1 netlist, IR drop and grid current, DRC, LVS and
the views. ``make VARIANT=eco drc-full`` ran on the 2.1 layout. The figures
of each check are in the run record of R24 and R25.

1.5 Known Weaknesses
--------------------

- The project's own equivalence proof of the finished 2.1 netlist passes
  only on a renamed copy: eqcheck finds no partner by behaviour for count
  bits that random cycles leave at 0, so the proof depends on the names that
  ``tools/equivalence.sh`` gives the used spare flops and gates from the
  patch's net names.
- The 2.0 flag, its start flop and their two gates of each plane stay in the
  layout, clocked, with no load outside themselves.
- The frame start of each plane crosses about 2 mm on one grid buffer,
  where the spare grid plans one every 300 um. Its setup slack is +3.26 ns
  (plane 0) and +3.44 ns (plane 1) at the slow corner in the layout tool's
  timing on the nominal extraction, with the buffer driving 0.31 pF at a
  slew of 0.48 ns.
- The count wraps at 31 only if a ``tuser`` transfer came with no counted
  frame start, which the specification's cases exclude in ``func``. A scan
  test leaves the count at any value until the core reset that follows it.
- The weaknesses of release 2.0 other than V7 stand (section 2.5).

1.6 Run and Not Run
-------------------

Run: the trial layouts E1 to E3 of the patch; R24 (dfdbbdf) from an empty
build folder; ``make VARIANT=eco drc-full`` on the 2.1 layout; the review of
the change as built (Chaves-MPR Design Review, section 11). Not run yet: the
release runs at a release commit. Not run: the kit's density rules, because
fill is left to the chip.

2 Release 2.0
=============

2.1 Release
-----------

Release 2.0 is the next base-layer revision of the block. Its function is
release 1.2's, now made in the sources, with ``ID`` 0x4D505202, and it has a
layout of its own in the release 1.1 outline, with the same pin table, pin
shapes and SRAM block, and with spare cells for later fixes in the metal
layers alone (Chaves-MPR Block Specification, sections 13 and 14). Chip
integration takes it as a drop-in for release 1.2 in ``func``. In ``shift``
the chains are longer, so test patterns are generated again from the release
2.0 netlist (Chaves-MPR Integration Notes, section 11).

Release 2.0 is signed off. Its release commit is 7dd253a (tag
``release-2.0``), and the release run R23 (``make signoff`` and ``signoff
run --release`` in a fresh clone of 7dd253a with an empty build folder)
ended with SIGNOFF PASS in both, with no pending row and every project
script passing (section 2.4). Release 1.2 (dcd44fd) is the previous
release.

2.2 Changes Against Release 1.2
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Sources
     - The release 1.2 RTL, testbench, case and model patches are folded into
       ``rtl/``, ``tb/``, ``tests/cases/`` and ``model/``, equal to the locked
       bench and cases. The ECO build of release 1.2 is removed.
   * - Line counters
     - The 12 count bits of each plane sit behind a clock gate and read a copy
       of ``tlast`` and ``tuser`` loaded with the stream register, so the
       stream register's outputs drive only their port buffers. ``tready``
       reaches the FIFO control and one flop that records the transfer; the
       count and the flag take it one edge later, and every read of
       ``LINES_OUT`` returns release 1.2's value, which ``make
       check-pixel-out`` proves. The counters, the credit registers and the
       logic that feeds only them stand inside the pixel-gap fence.
   * - Spare cells
     - 1,061 spare cells (0.57% of the core, 1.9% of the placed cells): four
       local groups beside the stream registers, the read data register and
       the input skid register, 32 grid and edge groups over the rest of the
       standard-cell area, and a ``reg_clk`` group at the east edge on chain
       7. 120 spare flops with reset, on the scan chains behind 41 spare clock
       gates, each gate held closed in ``func`` by a spare flop of its own.
   * - Clock tree
     - A new tree, with buffers at the ``clk`` pin that hold the clock arrival
       at the pixel port registers to release 1.1's, bank registers and clock
       gates on the macros' pin side, and bank leaves balanced at the tree
       stage, on global routes and on sign-off's extraction.
   * - Layout
     - A new layout of 54,661 placed cells, 53,600 without the spares
       (release 1.2: 53,427).
   * - Scan chains
     - 7,542 flops in eight chains (release 1.2: 7,410)
   * - Checks
     - The floorplan check holds the spares to the plan, the hold flop rule
       included. New checks: the abstract against the pin table and outline
       (``check-pins``), the scan flush of the finished netlist
       (``scan-flush-final``) and ``mpr_pixel_out`` against release 1.2's
       (``check-pixel-out``). Four new planted faults.

2.3 Changes Against the Candidate of 211553a
--------------------------------------------

The release 2.0 candidate of 211553a was not cut: sign-off's ``constrained``
check was open on pending rows. Release 2.0 differs from it as listed below
(run record of releases R21 to R23).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Spare clock gate hook-up
     - ``GATE`` takes the ``Q`` of the gate's hold flop, the first spare flop
       that it clocks, whose ``D`` stays tied low, in place of a tie. A core
       reset closes every spare gate in ``func``, ``scan_en`` opens them in
       ``shift``, and the edge after ``scan_en`` falls closes them again.
       Sign-off's timer now clocks the spare flops, so ``constrained``
       passes in both modes with no pending row; ``make check-spare-timing``
       is removed. The floorplan check requires each gate's hold flop to be
       clocked by that gate, the planted fault ``spare_hold_crossed`` crosses
       two, and ``spare_enable_tied`` is caught by the scan flush of the
       finished netlist.
   * - ``tready``
     - RTL change: ``tready`` no longer reaches the line counter's gate enable
       or the waiting flag, only the FIFO control and one flop. Every cycle at
       the ports in ``func`` stays release 1.2's (``make check-pixel-out``,
       the locked bench and the model).
   * - Pixel-gap fence
     - The credit registers join it, and each transfer record has a delay
       cell on its ``D`` pin so that hold repair leaves the ``tready`` port
       nets alone.
   * - Clock spread
     - Bank registers and clock gates on the macros' pin side, bank leaves
       balanced; the ``clk`` spread at the slow corner is 0.661 ns
       (candidate: 0.769 ns).
   * - Setup repair
     - The tree and routing stages repair setup to 0.4 ns (was 0.1 ns).
   * - ECO stage
     - Balances the bank leaves on sign-off's extraction and works in up to
       two rounds, the second putting a delay cell on each hold end under
       10 ps.
   * - Pixel port arcs against release 1.1, slow corner
     - Up to 0.278 ns (candidate: 0.82 ns, ``pix0_tready`` setup).

2.4 Sign-off
------------

Run R22 (``make all signoff SIGNOFF_ARGS=--record``, fresh clone of 1a0bd44,
empty build folder) ran every sign-off check and ended with SIGNOFF PASS: 30
checks passed, ``constrained`` 19 of 19 with no pending row, ``faults`` 11 of
11, setup +0.822 ns and hold +0.014 ns. Every project script after it passed:
the floorplan check, both scan flushes, gating, power, xcheck, grid current,
clock tree, views 28 of 28, the abstract pins, the ``mpr_pixel_out`` proof
and both equivalence proofs. ``make drc-full`` ran on its layout. The release
run R23 ran ``make signoff`` and then ``signoff run --release`` in a fresh
clone of the release commit 7dd253a with an empty build folder. Both ended
with SIGNOFF PASS, with every project script passing after ``make signoff``
(run record of R21 to R23).

2.5 Known Weaknesses
--------------------

- The pixel port arcs differ from release 1.1's by up to 0.278 ns
  (``pix1_tready`` setup at the slow corner), against the aim of 0.03 ns. A
  chip that closed its timing on the release 1.2 views must time the block
  again (Chaves-MPR Integration Notes, section 11.3).
- The layout has 53,600 placed cells without the spares, 173 over the aim
  of release 1.2's 53,427.
- Hold slack is +0.014 ns at the fast corner, into a macro input.
- A spare clock gate whose test enable is tied low times clean in sign-off;
  only the scan flush of the finished netlist catches it.
- The power check books to each spare clock gate its own power only; the
  review estimated about 4.8 uW a gate with its pin and wire, against the
  1.71 uW booked.
- Finding V7 of release 1.2 stands: bit 16 of ``LINES_OUT`` can be cleared
  early in a rare sequence, as the change request defines it.

2.6 Run and Not Run
-------------------

Run: R21 (10d63aa, the layout of trial L13) from an empty build folder,
SIGNOFF PASS, its remaining project scripts stopped once the layout was
replaced; R22 (1a0bd44) from an empty build folder, SIGNOFF PASS, every
project script passing, and ``make drc-full`` on its layout; ``make
spare-trial`` on a copy of the R22 layout; the trial layouts L7 to L19. The
release run R23 at the release commit 7dd253a. Not run: the kit's density
rules, because fill is left to the chip.

3 Release 1.2
=============

3.1 Release
-----------

Release 1.2 is the revision 2 block. It adds the read-only register
``LINES_OUT`` at offset 0x11 of each plane block, which counts the lines of
the plane's current frame that have left its stream and marks in bit 16 a
frame that has started and sent nothing yet, and ``ID`` reads 0x4D505202
(Chaves-MPR Interface Specification, sections 6 to 8). Everything else is
that of release 1.1, whose ports, outline, pins and abstract it keeps.

The change was made as an ECO on the frozen layout of release 1.1. The 1.1
sources stay as they are, and the build rebuilds the 1.1 database from them
before it applies the change. The RTL, testbench, case and model changes are
patches in ``eco/`` that the build applies to a copy, and ``flow/eco_patch.tcl``
adds the change to a copy of the 1.1 routed database. Release 1.2 has its
own sign-off configuration, ``signoff/chaves_mpr_eco.toml``, with the same
locked limits, a ``[frozen]`` table against the 1.1 layout and the change's
own goals. The release is commit dcd44fd. Release 1.1 (commit 28b6154) and
release 1.0 (commit 00e1d47) can still be rebuilt by checking them out.

3.2 Changes
-----------

The changes of release 1.2 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Function
     - ``LINES_OUT`` at 0x111 and 0x211, ``ID`` revision 2. The counters sit
       beside each stream register and have no clock gate (Chaves-MPR Block
       Specification, sections 8.5 and 9.2).
   * - RTL and bench
     - ``eco/rtl.patch`` (three files), and the bench, case and model patches
       with the ``LINES_OUT`` and ``ID`` checks in the existing twelve runs
       (Chaves-MPR Block Specification, section 10)
   * - Netlist comparison
     - 13 read-data register bits changed and 26 registers added, by a
       register-by-register comparison of the 1.1 and 1.2 netlists
   * - Layout
     - 298 cells added to the 1.1 layout (185 of the patch, 6 clock, 4
       scan-enable and 3 reset tree buffers, 64 repair buffers on the new
       nets, 36 hold cells of the timing ECO stage), none removed, resized or
       moved, 427 nets routed again. The 26 flops sit on scan chain 6.
   * - Pins, outline, abstract
     - Unchanged (``make VARIANT=eco check-eco-pins``)
   * - Timing views
     - The stream outputs and ``tready`` inputs moved by up to 0.19 ns at the
       slow corner (Chaves-MPR Integration Notes, section 10.1)

3.3 Sign-off
------------

Run R15 ran ``make all signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit dcc3def with an empty build. It rebuilt release 1.1 and then release
1.2, and both configurations ended with SIGNOFF PASS, ``frozen`` included for
release 1.2, with every project script of both passing. ``make drc-full`` on
the release 1.2 layout ran in a copy of the build and found 0 markers. The
release is signed off by run R16: a fresh clone of the release commit with an
empty build ran ``make signoff``, which ended with SIGNOFF PASS for release
1.1 (31 checks) and release 1.2 (32 checks, ``frozen``, the record and the
planted fault included) with every project script passing, and ``signoff run
--release`` on the same build then ended with SIGNOFF PASS at the release bars
for release 1.2 (32 checks, nothing open). The release run of the release 1.1
configuration first failed in its faults check, because four planted faults
did not list the databases they read, which sign-off leaves out of a fault's
copy once the build folder passes 3 GB. Commit fe44d5d lists them, and the
run repeated on the same build passed at the release bars (31 checks). Both
layouts equal R15's, byte for byte in their DEFs. The main figures of release 1.2 in R15 are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, ``func``, slow / typical / fast
     - +0.634 / +2.974 / +3.656 ns
   * - Hold slack, worst (fast corner)
     - +0.038 ns
   * - Setup slack, ``shift``, slow
     - +18.869 ns
   * - Cells, patched RTL synthesized / placed
     - 47,716 / 53,427
   * - Frozen figures: added, removed, resized, moved, nets rerouted
     - 298, 0, 0, 0, 427
   * - Static IR drop, worst rail
     - 0.079% (0.95 mV)
   * - Sign-off power, workload
     - 51.78 mW
   * - Full-load standard-cell power, one plane and idle shares
     - 33.262 mW, 42.5%, 8.1%
   * - Flops behind clock gates
     - 97.4%
   * - Coverage, lines and branches
     - 100%, 100%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
   * - RTL check, compare points on random cycles
     - 207

3.4 Known Weaknesses
--------------------

The weaknesses of release 1.1 (section 3.4) stand. Release 1.2 adds the ones
below, which the README lists too.

* Bit 16 of ``LINES_OUT`` is cleared by the first pixel of the frame before
  when that pixel leaves after the next frame's start (Chaves-MPR Design
  Review, finding V7). The project's bench does not reach this case.
* The counters and their buffers sit outside the pixel-gap fence, and the
  stream ports' timing moved by up to 0.19 ns at the slow corner.
* The patched bench takes bit 16's expected value from its cases.

3.5 Run and Not Run
-------------------

R15 and R16 ran the whole sign-off of both releases and the project scripts,
R16 also the release runs, and R15 the extra DRC rules on the release 1.2
layout. CI (``.ci/run``, 7 checks) passed from fresh clones of dcc3def
(561 s), dcd44fd (656 s) and fe44d5d (614 s) with an empty ``HOME``. The density rules, a gate-level
simulation with cell delays and chip-level flat timing with the views were
not run.

4 Release 1.1
=============

4.1 Release
-----------

Release 1.1 delivers ``chaves_mpr`` with the same function, ports, register
map and targets as release 1.0, in fewer cells and a smaller outline of
3,522.72 by 880.74 um (release 1.0: 3,565.92 by 892.08 um). The release is
commit 28b6154 of the repository. The previous release, 1.0, is commit
00e1d47 and can be rebuilt by checking it out. The items delivered are those
of release 1.0 (section 4.2), built again from the release commit.

4.2 Changes
-----------

The changes of release 1.1 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - RTL
     - The queues and output FIFOs shift behind one clock gate, the queue
       array stores 59 of the 71 entry bits, the mapper drops state held
       twice or wider than its bound, the arc step's carry-save trees reduce
       column by column, and the issue's credit counters are 4 bits. The
       function is unchanged, and the changes were reviewed against the plan
       (Chaves-MPR Design Review, section 6).
   * - Cells
     - 47,576 synthesized and 53,129 placed (release 1.0: 49,749 and
       58,678), 7,384 registers and 124 clock gates
   * - Outline and pins
     - Derived again at 52% starting utilization. The north and south pins
       keep their places, and the east pins lie 5.88 um lower.
   * - Scan enable
     - Timed in ``shift`` on the tester budget (16 of 40 ns at both
       clocks), built as a tree of the fanout limit, and carried with setup
       and hold arcs in the ``shift`` Liberty views (Chaves-MPR Integration Notes,
       sections 6 and 9)
   * - Clock tree
     - Leaves aimed at 150 ps with ``sg13g2_buf_4`` and larger cells,
       ``clk`` insertion 1.72 to 2.43 ns at the slow corner (spread 0.70 ns)
   * - Flow
     - Scan-enable and reset trees by place, shared SRAM and reset ties,
       hold repaired to 30 ps on missed ends only, placement density 0.7,
       the count of the layout's cells by kind (``make cell-kinds``) and of
       the units (``make units``)

4.3 Sign-off
------------

The release is signed off by run R14. A fresh clone of the release commit
with an empty build ran ``make signoff``, which rebuilt the layout, the GDS
and the views, ran the whole sign-off command and then the project's own
scripts, and ``signoff run --release`` then ran on the same build. The
sign-off command ended with SIGNOFF PASS, 31 checks passed with the lock,
faults and record checks included, and the release run ended with SIGNOFF
PASS at the release bars, 31 checks passed and nothing open. Every project
script passed. Run R13 at commit e75048b, whose sources are the same, built
the same layout (the same DEF) and wrote the record of figures, and ``make
drc-full`` on it found 0 markers with the kit's extra rules.
The main figures of R13 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, ``func``, slow / typical / fast
     - +0.632 / +3.006 / +3.676 ns
   * - Hold slack, worst (fast corner)
     - +0.038 ns
   * - Setup slack, ``shift``, slow
     - +18.872 ns
   * - Cells, synthesized / placed
     - 47,576 / 53,129
   * - Outline, starting utilization
     - 3,522.72 by 880.74 um, 52.16%
   * - Static IR drop, worst rail
     - 0.079% (0.95 mV)
   * - Sign-off power, workload
     - 51.70 mW
   * - Full-load standard-cell power, one plane and idle shares
     - 33.074 mW, 42.3%, 7.7%
   * - Flops behind clock gates
     - 97.8%
   * - DRC, LVS, antennas
     - 0 markers, clean, 0 violations
   * - Coverage, lines and branches
     - 100%, 100%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
   * - RTL check, compare points on random cycles
     - 206

4.4 Known Weaknesses
--------------------

The weaknesses of release 1.0 (section 4.4) stand, but for two mutants that
no longer survive and the 228 compare points, now 206. Release 1.1 adds the
ones below, which the README lists too.

* The placed cell count misses the aim of 52,800 by 329 cells after three
  attempts (run record R12).
* The new RTL forms were compared with the release 1.0 forms by simulation
  and the locked testbench, not by a formal proof between the two.
* Hold slack is +0.038 ns, and about 250 SRAM inputs carry a hold buffer.
* The indices, weights and need of a queue entry that needs no read are
  undefined.

4.5 Run and Not Run
-------------------

R13 and R14 ran the whole sign-off and the project scripts, R14 the release
run, and R13's layout the extra DRC rules. CI (``.ci/run``) passed, 6 checks,
from fresh clones of e75048b (338 s) and c8a3cf3 (363 s) with an empty
``HOME``. The density rules, a gate-level simulation with cell
delays and chip-level flat timing with the views were not run.

5 Release 1.0
=============

5.1 Release
-----------

Release 1.0 delivers ``chaves_mpr``, the live-slice extractor of the
matrix-probe ultrasound SoC, as a flat hard block in IHP SG13G2 at 117.5 MHz
(8.51 ns) with eight ``RM_IHPSG13_2P_512x16_c2_bm_bist`` SRAMs, in the fixed
outline of 3,565.92 by 892.08 um. The release is commit 00e1d47 of the
repository. The design, its ports and registers are specified in the
Chaves-MPR Block Specification and the Chaves-MPR Interface Specification,
and the Chaves-MPR Integration Notes describe the block at the chip.

5.2 Delivered
-------------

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

5.3 Sign-off
------------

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


5.4 Known Weaknesses
--------------------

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


5.5 Run and Not Run
-------------------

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

