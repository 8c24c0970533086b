.. ============================================================================
.. r12_cell_kinds.rst
.. Layout cells by kind, their causes and the fixes
.. ============================================================================

=====================================
R12: Where the Layout's Cells Go
=====================================

The release 1.0 layout (run R10) holds 58,678 placed cells for 49,749
synthesized ones. R12 counts the 8,929 that the layout adds by kind, finds
the cause of each kind, and fixes it in the flow and the RTL. The counts come
from ``checks/cell_kinds.tcl`` (``make cell-kinds``), which classifies every
instance of a layout database, fails on a cell that no kind takes, and checks
that the kinds add up to sign-off's placed cell count. A tree cell counts in
its tree whatever its name.

Release 1.0
===========

The table below gives the R10 layout by kind, from the script run on each of
R10's stage databases.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Kind
     - placed
     - cts
     - grt
     - final
   * - Synthesized logic (7,768 registers, 174 clock gates, 8 macros)
     - 48,058
     - 46,776
     - 46,776
     - 46,776
   * - Clock trees
     - 0
     - 1,704
     - 1,704
     - 1,704
   * - Scan-enable tree
     - 1,616
     - 1,444
     - 1,515
     - 1,517
   * - Reset trees
     - 252
     - 229
     - 267
     - 267
   * - Hold buffers
     - 0
     - 286
     - 763
     - 1,070
   * - Setup and design-repair cells
     - 3,932
     - 4,851
     - 5,050
     - 5,050
   * - Port buffers
     - 0
     - 173
     - 173
     - 173
   * - Tie cells
     - 2,129
     - 2,129
     - 2,129
     - 2,129
   * - Antenna diodes
     - 0
     - 0
     - 0
     - 0
   * - Placed cells, macros aside
     - 55,979
     - 57,584
     - 58,369
     - 58,678

The scan-enable tree had 930 buffers and 686 inverters in 19 levels for
7,942 pins after placement. The clock trees had 1,704 buffers, 72 of them
``sg13g2_buf_1``, in up to 12 levels. Of the hold buffers, 506 ended at scan
inputs, 337 at SRAM pins and 108 on port nets. The tie-high cells served the
6,584 reset pins of registers without a reset, the tie-low cells 1,008 SRAM
pins one pin to a cell.

Causes and Fixes
================

Scan-enable tree
----------------

The flow mode timed ``scan_en`` like a functional input, from 40% of the
8.51 ns clock. The timed placement therefore buffered it for speed, in
chains of inverter pairs up to 19 levels deep, and no sign-off mode timed it
at all, because both held it by case analysis. The shift mode now times
``scan_en`` on the tester budget of the shift clock (16 of 40 ns) at both
clocks, so sign-off checks the tree and the shift views carry its arcs. The
flow times it from the clock edge, and after the timed placement it takes out
that placement's buffers and inverters on ``scan_en`` (after a check that
every pin sits behind an even number of inverters) and builds a tree by
place: the pins are split into groups of at most 8, level by level, each
group under a buffer at its centre. At the fanout limit of 8 that gives the
fewest levels and buffers, 4 levels and 939, 118, 15 and 2 buffers for the
7,508 pins of the 1.1 netlist. The tree is kept from later repairs, which
would split it into chains again.

Reset trees
-----------

The two reset nets were chain-buffered the same way, up to 23 levels. They
get the same tree with ``sg13g2_buf_4`` leaves and ``sg13g2_buf_16`` above,
since their 1,180 pins are spread over the die. Repair stays free to buffer
them further, because a first run that kept them from it left five long reset
nets that the repair warned switching neighbours could flip (RSZ-9971, up to
0.72 of the supply). With the trees left open it adds about 70 buffers and no
such warning remains.

Tie cells
---------

``repair_tie_fanout`` gives every tied pin its own cell, and ``repair_design``
then shares a cell only among close register pins. It left one cell on each
SRAM tie pin and about 1,040 for the reset pins. Tied pins of a macro within
40 um of each other now share one cell, up to 8 (1,152 cells to 192), and
their nets are kept from repair, which would put a buffer behind each pin
again. The tied reset pins are grouped by place in eights like the tree
leaves (823 cells).

Clock trees
-----------

The tree builder aimed its leaves at 83.6 ps of slew at the slow corner, its
own figure from the libraries, and took ``sg13g2_buf_1`` and ``buf_2``. Leaves
closed well below 8 sinks and weak cells padded the branches. The leaves now
aim at 150 ps (about 97 ps at the typical corner, under sign-off's 150 ps)
and the tree takes ``sg13g2_buf_4`` and larger. The bank step also removes
buffers that the moved clock gates left driving nothing. Each clock gate keeps
a root buffer of its own, because ``sg13g2_slgcp_1`` drives a quarter of
``buf_4``, so about 1,330 buffers is the least this netlist allows. The
leaves driving further leaves are the builder's balancing across the clock
gates, which the tree needs.

Hold buffers
------------

Hold was repaired to 0.10 ns at every stage, and the repair also padded ends
that already met that margin. After routing it added 815 buffers for 12 ends
in one trial. The flow's routed repair reads the routed wires, and the ECO
stage checks 10 ps on sign-off's own extraction, so hold is now repaired to
30 ps, on the ends that miss it only (``-hold_missed_only``). With this and
the clock tree fix, which brings chain neighbours closer in clock arrival,
the scan-input hold buffers fell from 506 to 14. The SRAM inputs keep about 250:
their hold times reach 0.34 ns at the fast corner, against a lead of the
macro clock of 0.07 ns (section 9.1 of the specification). Moving the macro
pins one level up the tree was tried and found no room on any bank's parent
net.

Setup and design-repair cells
-----------------------------

Most of these come from the timed global placement, which left 5,166
``rebuffer`` cells in R10's placed database. After the trees are taken out,
about 3,300 remain on functional nets. The table below splits them by the
fanout of the net that they buffer, on a layout of the 1.0 netlist with the
new flow (trial N).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Net fanout
     - Nets
     - Cells
   * - over 32
     - 134
     - 1,489
   * - 17 to 32
     - 260
     - 1,089
   * - 9 to 16
     - 400
     - 669
   * - 8 or less
     - 699
     - 813

Two thirds sit on nets whose fanout passes the limit of 8, mostly operand
bits of the digit-row multiply-adds and scale products, whose count the RTL
sets. Nets that span more than 300 um hold about 2,800 of them. A placement
density target of 0.7 in place of 0.6 draws the cells closer and saved about
220 of them. Placement without timing, and with the placement's repairs
taken back (``-keep_resize_below_overflow`` 0 and 0.2), each ended with more
cells after the tree stage (53,466 and 53,233 against 52,917), and inverters
barred during placement left the placement 0.96 ns short and 455 cells more.

Port buffers and antenna diodes
-------------------------------

Sign-off wants a buffer on every digital port, so the 172 port buffers stay.
The routing needs at most one antenna diode.

RTL
===

The units were read for cells that do not serve the function. The queues and
output FIFOs now shift behind one clock gate, the queue array stores 59 of
the 71 entry bits and rebuilds need on the way into the head, the mapper
drops state that it held twice or wider than its bound, the arc step's
carry-save trees reduce column by column, and the issue's credit counters
have the width that the queue entries need. The table below gives ``make
units`` before and after.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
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
   * - ``mpr_pixel_out`` (2)
     - 1,433
     - 1,222
   * - ``mpr_arbiter``
     - 650
     - 655
   * - ``mpr_trilinear``
     - 5,023
     - 5,039
   * - ``mpr_reg_port``, ``mpr_regs``
     - 2,252
     - 2,251
   * - Other units and glue
     - 2,416
     - 2,221
   * - Total
     - 49,600
     - 47,114

The flat synthesis of the flow fell from 49,757 to 47,584 cells, 7,768 to
7,384 registers and 174 to 124 clock gates. The locked testbench passed every
run, coverage stayed at 100% of lines and branches, and mutants were caught
29 of 30 over all modules and 20 of 20 in control logic.

Trials
======

Each trial below is a layout from floorplan to finish in a scratch folder,
with the ECO stage's slack on sign-off's extraction. Trials E to O use the 1.0
netlist and outline.

.. list-table::
   :header-rows: 1
   :widths: 8 52 14 13 13

   * - Trial
     - Change
     - Placed cells
     - Setup (ns)
     - Hold (ns)
   * - R10
     - release 1.0
     - 58,678
     - +0.639
     - +0.059
   * - G
     - shared SRAM ties, scan-enable and reset trees by place, ``scan_en`` in shift
     - 57,878
     - +0.301
     - +0.064
   * - K
     - G, tied reset pins in eights, clock tree at 150 ps on ``buf_4`` and up
     - 56,336
     - +0.419
     - +0.064
   * - N
     - K, hold to 30 ps on missed ends only
     - 56,448
     - +0.604
     - +0.040
   * - O
     - N, reset trees open to repair
     - 56,150
     - +0.698
     - +0.039
   * - RTL
     - O with the 1.1 RTL, 1.0 outline
     - 53,166
     - +0.628
     - +0.038
   * - outline
     - 1.1 outline at 52%
     - 53,352
     - +0.960
     - +0.039
   * - D7
     - placement density 0.7
     - 53,129
     - +0.631
     - +0.039

K and N differ mostly in where the tree stage's repair lands: the same flow
moves the count by about 300 cells between placements, through the repair
cells and the synthesized cells that the repair rebuilds. Hold fell from
760 to 354 cells from K to N.

Result
======

The layout of the 1.1 RTL and flow holds 53,129 placed cells, 9.5% fewer than
R10's 58,678, against the aim of 52,800. Three attempts were made: the
layout's own cells at their causes (58,678 to 56,150 on the 1.0 netlist), the
RTL (to 53,166), and the outline and placement density (to 53,129). What is
left above the synthesized logic is at or near the least that the fanout
limit allows for the scan-enable tree (1,075), the reset ties (823) and the
clock trees (about 1,400 against 1,330), plus about 3,500 repair cells, two
thirds of them on the fanout of the multiply-add operands and most on nets
that cross the die. Further cells would have to come from the architecture:
a line-start adder set shared by both walkers (an estimated 300 to 500
cells), or a macro clock with more lead than one gate delay to spare the
SRAM hold buffers (about 250).

Not run in R12: sign-off on any trial layout (the slack above is the ECO
stage's on sign-off's extraction and libraries), and the trials' power.
