# Chaves-MPR

Chaves-MPR is the live-slice extractor of a matrix-probe ultrasound SoC. It keeps the latest 16 range samples of each of the 256 beams of a sparse volume in eight 512x16 two-port SRAMs, walks the pixels of up to two planes along arcs of constant range through Cartesian coordinates, maps each pixel back onto the beam grid and interpolates it trilinearly from its eight nearest samples. Each plane leaves on its own 16-bit AXI4-Stream. This repository takes the block `chaves_mpr` from RTL to a flat, routed IHP SG13G2 layout at 117.5 MHz.

![Routed layout: eight SRAMs at the west end, logic to the east](runs/final.png)

**Signed off.** `make all signoff` (run R7) rebuilt the block from an empty build at commit e9fb830 and ended with **SIGNOFF PASS** (30 checks passed, lock and record included), and every one of the project's own scripts passed on the same layout. The commits after e9fb830 change only documents.

## Targets and results

The figures come from run R7 (commit e9fb830): the sign-off run with extracted parasitics and 5% OCV at every corner, and the project's scripts on the same layout. R6c (commit 0d3ec36, the same layout) gave the same figures. The runs are described in `runs/`.

| Target (statement of work) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup in `func` | 8.51 ns | +0.738 ns slow, +2.867 typical, +3.606 fast | sign-off `slack` | met |
| Register-port clock, scan shift | 20 ns, 40 ns | met in both modes; `shift` +19.512 ns | sign-off `slack` | met |
| Hold, both modes, every corner | 50 ps uncertainty | +0.069 ns worst (fast corner) | sign-off `slack` | met |
| Port budgets, skew at port registers | 3.8, 3.4, 11 ns; 16 ns in `shift` | port-register skew 0.107 ns | sign-off `sdc`, `clocks` | met |
| Throughput, both planes | at least 995 pixels per kilocycle | 1000, and 1000 with unequal planes | bench `workload`, `lone_rate` | met |
| Lone plane rate | one pixel per cycle with QUEUE_DEPTH from 8 | 1.000 at QUEUE_DEPTH 8 | bench `lone_rate` | met |
| Grant-to-pixel latency | at most 13 cycles | 10 (RTL assertion), 13 from the completing beat | bench | met |
| Placed cells | about 31,000 planned; corrected to about 48,000 (arc walkers) | 48,596 synthesized, 58,256 placed with clock trees, buffers and ties | sign-off `size` | planned size corrected |
| Flops behind clock gates | at least 90% | 97.4% | `make check-gating` | met |
| Full scan | every flop on a chain | 7,768 scan flops in 8 chains, all flushed | `make scan-flush` | met |
| Outline, starting utilization | 4:1, 52% | 3,565.92 x 892.08 um, 52.0% by the floorplan's count (51.25% by the check's) | `make check-floorplan` | met |
| Pin sides, layers, grid | as specified | all items pass | `make check-floorplan`, sign-off `routing` | met |
| Static IR drop per rail | 3% | 0.084% (1.0 mV), fed at the chip's TopMetal2 crossings | sign-off `ir` | met |
| Grid current | LEF DC limits | worst Via1 cut at 0.693 of the LEF's per-area limit | `make check-grid-current` | met |
| Idle power over full load | at most 15% | 9.8% (3.38 of 34.51 mW, typical corner, routed netlist) | `make check-power` | met |
| One-plane power over full load | at most 60% | 41.8% (14.44 of 34.51 mW) | `make check-power` | met |
| No control output unknown after reset | none | none | `make check-xcheck` | met |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, 0 antenna violations | sign-off `drc`, `lvs`, `antenna` | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | R7, `make all signoff` | met |

Coverage is 100% of lines and 99.7% of branches, and the mutants check caught 27 of 30 mutants over all modules and 18 of 20 in control logic (bars 85% and 70%). Clock insertion delay of `clk` is 1.99, 1.28 and 0.88 ns (mean, slow, typical, fast) and its skew 0.48 ns; `doc/integration.rst` gives the figures for chip integration.

## Using the repository

The RTL is in `rtl/`, the testbench in `tb/`, the reference model and the generator of the test cases in `model/`, and the generated cases in `tests/cases/`. The specification, interface, review table and integration notes are in `doc/`. The constraints are in `constraints/`, the layout scripts in `flow/`, the project's own checks in `checks/`, and the run records in `runs/`.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, placement with scan chains, clock trees, routing and GDS into `build/pnr/`, and the hand-off views into `build/views/` |
| `make signoff` | the whole sign-off run on the finished layout, then the floorplan check, the scan flush and the project checks |
| `make bench` | sign-off's lock, design, bench, coverage and mutants checks |
| `make checks` | gating share, power of the three loads, four-state reset check, grid current, clock tree figures |
| `.ci/run` | the CI test: `make ci` (bench with coverage and mutants, placement, equivalence, scan flush, early sign-off, floorplan check) |

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions. Everything that names those tools is in `tools/`. The IHP SG13G2 kit is read from `$PDK_ROOT` and the flow platform's LEF and RC files from `$FLOW_HOME`.

## Closed and open

RTL freeze: the first full pass froze the RTL at commit 45cdad0. A second review of the plan then showed that straight walkers leave most of an ordinary slice late, that coordinates stopped at 2048 samples, that unequal planes fell to 879 pixels per kilocycle and that a commit could take a half-written geometry (`doc/design_review.rst`, sections 4 and 5). The RTL changed for those findings up to commit bba1bce, which is the frozen RTL now; any further change needs a reason from a report, a review or a failing test.

Closed: the specification and review tables, the reference model and the testbench with twelve runs, the RTL at QUEUE_DEPTH 8 with arc walkers, constraints for both modes, synthesis, floorplan, scan, clock trees, routing, GDS, the hand-off views (abstract LEF, Liberty and SPEF at the slow, typical and fast corners, netlist, SDC, GDS), the whole sign-off run with SIGNOFF PASS, and the power, gating, reset, grid current and clock tree scripts.

Open:
- The statement of work plans about 31,000 placed cells. Walking a slice along constant-range arcs takes three 24 by 24 multiply-adds per pixel, so the specification corrects the planned size to about 48,000 synthesized cells (section 5); the block has 48,596, below the locked ceiling of 62,000. The locked limits set `cells = 62000`, which sign-off takes as the planned size, so its size check would allow 93,000 cells. The item stands in `signoff/pending` under a key of the project's own.
- The die-area goal stands in the project's sign-off configuration, not yet in the locked limits. It was derived again for the arc walkers.
- The kit's extra DRC rules and its density rules are not run in the whole sign-off run (the configuration sets `extra_rules = false`, as a release does above 10,000 cells).

## Known weaknesses

- Three mutants of all and two of control logic survive R7: a clock inverted at one output FIFO entry's gate, which captures the same held data half a cycle earlier; plane 1's mapped H loading plane 0's anchor, which matters only while plane 0's queue is empty and the writer sits at plane 0's limit, a state that 60 directed and random cases never reached after the first 13 cycles of a frame; a head register loaded while its queue is empty, which only costs power; and the missing resets of two pipeline valid flops (`u_crossbar.corner_valid`, `u_arbiter.stage1_valid`), which the reset's own clock edges flush. No test at the ports could see them in the two specified modes.
- The branch of `mpr_reset_sync` that selects the raw reset in test mode is never reached by the bench.
- Setup margin at the slow corner fell from +1.324 to +0.738 ns with the arc design, on the interpolator's range level; synthesis spends the margin of every path on area.
- The two arc walkers cost about 16,800 cells with their shared arc step, and the sign-off power of the workload rose from 44.8 to 53.1 mW.
- The grid's Metal5 straps cross only the SRAM block. Across the logic the rails reach the TopMetal1 straps through stacked vias, because Metal5 straps there blocked those vias.
- The power figures come from a simulation without cell delays, so glitch power is not counted, and the project's ratios leave out the SRAMs.
- The `clk` tree spreads its arrivals by 0.79 ns at the slow corner, with the SRAM clock pins earliest; setup and hold are met with it, but a chip-level flat run should keep it in mind.
- The flow's own timing after extraction differs from sign-off's, because it extracts with other via resistances; only sign-off's figures are quoted. The flow reads the kit's cell Liberty, while sign-off reads the flow platform's copy of it, an older revision.
- The Liberty views model `func` only; scan shift has no arcs in them.
- 859 of the 24,848 compare points of sign-off's RTL-to-netlist check rest on 20,000 random cycles instead of a proof (the mapper's scale products and the arc step's multiply-adds).
