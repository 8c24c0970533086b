.. ============================================================================
.. r01_r02_synthesis.rst
.. First synthesis and queue depth choice
.. ============================================================================

====================================
R1 and R2: First Synthesis and Depth
====================================

R1 synthesized the whole RTL at the planned QUEUE_DEPTH of 12 with the flow's
script, at the slow corner, with registers and instantiated clock gates kept.
It gave 33,389 cells, of which 793 were buffers and 2 tie cells, so 32,594
logic cells, with 6,428 flops and 158 clock gates. Its summary read::

    cells                           33389
    logic cells                     32594
    registers                        6428
    clock gates                       158
    standard cell area           575186.4
    worst slack, ideal             -0.931

A hierarchical run at depth 12 put about 270 cells on each step of the
depth, almost all in the two request queues. The specification asks for the
depth in 8 to 15 that comes nearest to 31,000 cells, so the depth was set to
8 and R2 repeated the synthesis::

    cells                           32177
    logic cells                     31518
    registers                        5860
    clock gates                       151
    standard cell area           539791.1
    worst slack, ideal             -0.732

The figures before and after are compared below.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1 (depth 12)
     - R2 (depth 8)
   * - Logic cells
     - 32,594
     - 31,518
   * - Flops
     - 6,428
     - 5,860
   * - Standard-cell area (um2)
     - 575,186
     - 539,791
   * - Bench workload, pixels per kilocycle
     - 1000
     - 1000
   * - Bench lone plane, pixels per 1,000 cycles
     - 923
     - 615

The lone-plane rate follows the 13-cycle credit loop (8/13 at depth 8), above
the floor of 8/16. The workload keeps one pixel per cycle in total. The cells
of each unit at depth 8 are in the specification, section 5.

The worst path of the ideal report lies in the mapper's square root in both
runs, from the first stage's root bits to the second stage's remainder
(-0.732 ns in R2), followed by the interpolator's range stage (-0.685 ns). The synthesis
tool's own layout estimate met 8.51 ns in both runs, and placement (R3) met
it with 0.937 ns to spare, so no RTL change was made for timing.
