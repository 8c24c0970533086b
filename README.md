# Chaves-MPR

Chaves-MPR is the live-slice extractor of a matrix-probe ultrasound SoC. It keeps the latest 16 range samples of each of the 256 beams of a sparse volume in eight 512x16 two-port SRAMs, walks the pixels of up to two planes along arcs of constant range through Cartesian coordinates, maps each pixel back onto the beam grid and interpolates it trilinearly from its eight nearest samples. Each plane leaves on its own 16-bit AXI4-Stream. This repository takes the block `chaves_mpr` from RTL to a flat, routed IHP SG13G2 layout at 117.5 MHz.

![Routed layout of release 1.2 (run R15): eight SRAMs at the west end, logic to the east](runs/final.png)

**Release 1.2 is the signed-off release** (release commit dcd44fd, release run R16). It added the read-only register `LINES_OUT` to each plane block and moved `ID` to revision 2 (0x4D505202) as a late functional change made as an ECO on the frozen 1.1 layout. Run R16 rebuilt it from a fresh clone of that commit with an empty build: `make signoff` ended with **SIGNOFF PASS** for release 1.1 (31 checks) and release 1.2 (32 checks, `frozen` included), and `signoff run --release` ended with SIGNOFF PASS at the release bars for both (the 1.1 configuration at fe44d5d, which lists the databases that four planted faults read). Release 1.1 (commit 28b6154) and release 1.0 (commit 00e1d47) are earlier releases.

**Release 2.0 is in work on this branch and is not signed off.** Release 2.0 is the next base-layer revision: the release 1.2 function made in the sources, with a layout of its own and spare cells for metal-only changes (Chaves-MPR Block Specification, sections 13 and 14). Done so far: the 1.2 RTL, testbench, cases and model changes are folded into `rtl/`, `tb/`, `tests/cases/` and `model/`, equal to the locked bench and cases, and the ECO build of release 1.2 is removed from this branch. Open: everything else of release 2.0. The figures below are those of releases 1.1 and 1.2 and come from their release commits, not from this branch.

### Rebuilding an earlier release

Each earlier release is rebuilt by checking out its commit into a fresh clone and running `make` there (for 1.2 and 1.1 at dcd44fd, where `make` builds both; 1.1 alone at 28b6154; 1.0 at 00e1d47), with `make signoff` for its sign-off. The sign-off lock now holds the release 2.0 testbench and cases, so sign-off of an earlier release now fails `lock` and only `lock`; its other checks are as its run records give them.

## Targets and results

The figures come from run R15 (commit dcc3def), confirmed by R16 (release commit dcd44fd): the sign-off run of each release with extracted parasitics and 5% OCV at every corner, and the project's scripts on the same layouts. The 1.1 figures equal those of R13 and R14, from the same DEF (sha256 544b35ae...). The runs are described in `runs/`.

| Target (statement of work) | Limit | Release 1.1 | Release 1.2 | Source | State |
|---|---|---|---|---|---|
| Core clock, setup in `func` | 8.51 ns | +0.632 ns slow, +3.006 typical, +3.676 fast | +0.634 ns slow, +2.974 typical, +3.656 fast | sign-off `slack` | met |
| Register-port clock, scan shift | 20 ns, 40 ns | met; `shift` +18.872 ns | met; `shift` +18.869 ns | sign-off `slack` | met |
| Hold, both modes, every corner | 50 ps uncertainty | +0.038 ns (fast) | +0.038 ns (fast) | sign-off `slack` | met |
| Port budgets, skew at port registers | 3.8, 3.4, 11 ns; 16 ns in `shift` | met | met | sign-off `sdc`, `clocks` | met |
| Throughput, both planes | at least 995 pixels per kilocycle | 1000, and 1000 unequal | 1000, and 1000 unequal | bench `workload`, `lone_rate`; sign-off goals | met |
| Lone plane rate | one pixel per cycle at QUEUE_DEPTH 8 | 1.000 | 1.000 | bench `lone_rate` | met |
| Grant-to-pixel latency | at most 13 cycles | 13 from the completing beat | 13 | bench | met |
| Placed cells | about 48,000 synthesized (corrected plan); release 1.1 aimed at 52,800 placed | 47,576 synthesized, 53,129 placed | 47,716 synthesized for the patched RTL, 53,427 placed | sign-off `size`, `placement` | 1.1 aim missed by 329 cells, see below |
| ECO: cells added | at most 530 (1% of the block) | | 298 added, 0 removed, 0 resized | sign-off `frozen`, goals | met |
| ECO: start cells moved | none | | 0 | sign-off `frozen`, goals | met |
| ECO: clock tree, ports, pins, outline | unchanged | | unchanged, the 26 new flops and 6 new clock buffers listed | sign-off `frozen` | met |
| ECO: pin table and abstract's pins | as in 1.1 | | 176 pins at their table places, 178 LEF pins and the size equal to 1.1 | `make VARIANT=eco check-floorplan check-eco-pins` | met |
| Flops behind clock gates | at least 90% | 97.8% | 97.4% (7,218 of 7,410) | `make check-gating` | met |
| Full scan | every flop on a chain | 7,384 flops in 8 chains, flushed | 7,410 flops in 8 chains, flushed | `make scan-flush` | met |
| Outline | 3,102,700 um2 at most, 4:1 | 3,522.72 x 880.74 um | the same | `make check-floorplan`, sign-off goals | met |
| Static IR drop per rail | 3% | 0.079% | 0.079% | sign-off `ir` | met |
| Grid current | LEF DC limits | 0.703 of the limit | 0.702 of the limit | `make check-grid-current` | met |
| Idle power over full load | at most 15% | 7.7% cells alone, 5.0% with SRAMs | 8.1% cells alone, 5.2% with SRAMs | `make check-power` | met |
| One-plane power over full load | at most 60% | 42.3% cells alone, 47.7% with SRAMs | 42.5% cells alone, 47.8% with SRAMs | `make check-power` | met |
| No control output unknown after reset | none | none | none | `make check-xcheck` | met |
| DRC, LVS, antennas | clean | 0 markers, LVS clean; 0 with the extra rules | 0 markers, LVS clean; extra rules by `make drc-full` | sign-off `drc`, `lvs`, `antenna`; `make drc-full` | met |
| Hand-off views | LEF, Liberty, SPEF, SDC, netlist, GDS | 28 of 28 view checks | 28 of 28 view checks | `make check-views` | met |
| Sign-off | SIGNOFF PASS | R13 to R16 | R15 and R16 with `frozen`, R16 at the release bars | R13 to R16 | met |

Coverage is 100% of lines and branches in both releases. The mutants check caught 29 of 30 mutants over all modules and 20 of 20 in control logic for release 1.2 in R15 and R16, and 29 of 30 (R15) or 28 of 30 (R14, R16) for release 1.1 (bars 85% and 70%; see the weaknesses below). Sign-off's RTL-to-netlist check leaves between 206 and 229 compare points of release 1.1 on random cycles, depending on the prover's time-outs: 206 in R13, R14 and R15 at a patience of 2, 229 in a `make signoff` from a clean clone of 9bb147f (its log is not kept in `runs/`), and 229 at a patience of 1 (run record R13); release 1.0 left 228 in R10. For release 1.2 it left 207 in R15 and 209 in a trial run of the same netlist. `doc/integration.rst` gives the clock insertion delays of every corner, and its section 10 what release 1.2 changes for chip integration.

The power of the three loads at the typical corner, from the bench activity on the routed netlist of each release (Chaves-MPR Block Specification, section 9.3), is given below. The activity comes from a simulation without cell delays, so glitch power is not counted.

| Load | Release 1.1 cells | Release 1.2 cells | SRAMs | Release 1.2 total | Share of full, 1.2 cells alone | Share of full, 1.2 with SRAMs | Limit |
|---|---|---|---|---|---|---|---|
| Full two-plane | 33.074 mW | 33.262 mW | 18.096 mW | 51.358 mW | reference | reference | |
| One plane at half rate, biplane off | 13.983 mW | 14.149 mW | 10.409 mW | 24.558 mW | 42.5% | 47.8% | 60% |
| Idle | 2.533 mW | 2.686 mW | 0.001 mW | 2.687 mW | 8.1% | 5.2% | 15% |

The 26 counter flops of release 1.2 have no clock gate (Chaves-MPR Block Specification, section 9.2), and their clock and the tap buffers in front of them add 0.15 mW idle and 0.19 mW at full load.

### Cells of release 1.1 and 1.2

The layout's cells were counted by kind with `make cell-kinds` (run record R12 for 1.1). The table below gives R10 (release 1.0), R13 (release 1.1) and R15 (release 1.2).

| Kind | R10 | R13 | R15, 1.2 |
|---|---|---|---|
| Synthesized logic | 46,776 | 45,870 | 45,870 |
| Clock trees | 1,704 | 1,403 | 1,409 |
| Scan-enable tree | 1,517 | 1,075 | 1,079 |
| Reset trees | 267 | 234 | 246 |
| Hold buffers | 1,070 | 302 | 338 |
| Setup and design-repair cells | 5,050 | 3,102 | 3,157 |
| Port buffers, ties, antenna diodes | 2,302 | 1,151 | 1,151 |
| ECO patch: flops, logic, tap buffers | | | 185 |
| Placed cells | 58,678 | 53,129 | 53,427 |

Release 1.1 aimed at 52,800 placed cells and missed by three attempts: the layout's own cells at their causes (58,678 to 56,150 on the 1.0 netlist), the RTL (to 53,166) and the outline with a placement density of 0.7 (to 53,129). What remains above the synthesized logic is at or near the least that the fanout limit of 8 allows for the scan-enable tree, the reset ties and the clock trees, plus about 3,100 repair cells, two thirds of them on the fanout of the multiply-add operands (run record R12).

## Using the repository

The RTL is in `rtl/`, the testbench in `tb/`, the reference model and the generator of the test cases in `model/`, and the generated cases in `tests/cases/`. They hold the release 1.2 function, and the testbench and its cases are locked with the sign-off limits. The specification, interface, review table and integration notes are in `doc/`. The constraints are in `constraints/`, the layout scripts in `flow/`, the project's own checks in `checks/`, and the run records in `runs/`.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, placement with scan chains, clock trees, routing, the timing ECO stage and GDS into `build/pnr/`, and the hand-off views into `build/views/` |
| `make signoff` | the whole sign-off run on the finished layout (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), then the floorplan check, the scan flush, the project checks, the views check and the equivalence proofs |
| `make bench` | sign-off's lock, design, bench, coverage and mutants checks |
| `make checks` | gating share, power of the three loads, four-state reset check, grid current, clock tree figures |
| `make views`, `make check-views` | the hand-off views, and their check at a wrapper top and against the flat block |
| `make units`, `make cell-kinds` | the cells of each unit from a synthesis with the hierarchy kept, and the cells of the finished layout by kind |
| `make drc-full` | sign-off's drc check alone with the kit's extra rules (about 45 minutes) |
| `.ci/run` | the CI test: `make ci` (bench with coverage and mutants, placement, equivalence, scan flush, early sign-off, floorplan check) |

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions. Their commands and thread counts are set in `tools/tools.mk`. The layout scripts also call OpenROAD, for pictures and for the extraction that sign-off uses, and the planted faults in the sign-off configuration call the layout tool. The IHP SG13G2 kit is read from `$PDK_ROOT` and the flow platform's LEF and RC files from `$FLOW_HOME`.

## Closed and open

RTL freeze: the first full pass froze the RTL at commit 45cdad0, and the second review's findings moved the freeze to bba1bce. Release 1.0 added two changes with a reason each (f17898c, a failing reset-pulse test; 55af5ca, 859 compare points of sign-off's RTL check on random cycles). Release 1.1 changed the RTL in d4a8e9a for the cells that the sign-off `size` figures and the layout's count by kind showed (run record R12), at the same function. Release 1.2's RTL change, the change request for `LINES_OUT` and `ID` revision 2, was carried as a patch at dcd44fd and is folded into `rtl/` for release 2.0, with the bench, cases and model changes.

Closed: the specification and review tables, the reference model and the locked testbench with twelve runs, the RTL at QUEUE_DEPTH 8 with arc walkers, constraints for both modes with `scan_en` timed in shift, synthesis, the outline and its pin table, scan, clock trees, routing, the timing ECO stage, GDS, the hand-off views and their checks, the power, gating, reset, grid current and clock tree scripts, the count of the layout's cells by kind, the equivalence of the synthesized and placed netlists with the RTL, and release 1.1 signed off (R13, R14, R15). For release 1.2: the function in the specification and interface specification, the patches of the RTL, testbench, cases and model with the bench's `LINES_OUT` and `ID` checks, the register-by-register comparison of the netlists, the ECO script, its sign-off configuration with the `[frozen]` table and the change's goals, the views and the integration notes, the review of the plan and of the change as built (Chaves-MPR Design Review, section 7), and runs R15 and R16 with SIGNOFF PASS for both configurations, R16 also at the release bars. `tb/pending` and `signoff/pending` are not needed, because nothing fails.

Open:
- Finding V7 of the review of release 1.2: bit 16 of `LINES_OUT` is cleared early in a rare sequence, as the change request defines it (below).
- Release 1.1's aim of 52,800 placed cells, missed by 329 cells after three attempts (above and run record R12).
- 206 to 229 of the 23,696 compare points of sign-off's RTL-to-netlist check of release 1.1, and 207 to 209 of the 23,774 of release 1.2, rest on 20,000 random cycles instead of a proof (the range root's squares and the interpolator's products), with the sign-off configurations' patience at 2. The project's own equivalence check proves the synthesized netlists equal to their RTL at every output and SRAM pin, with `scan_en` held low, and sign-off's `equiv` proves each final netlist equal to its synthesized one register by register.
- The kit's density rules are not run, because fill is left to the chip.

## Known weaknesses

- Two mutants over all modules survive when sign-off's mutants check draws them, and neither can be reached from the ports. The check sets some mutants aside by rule and draws others in each run, so its figure moves: R13 set mutant 7 aside by rule without proof and redrew it, and so did R15 for both releases and R16 for release 1.2 (29 of 30 caught), while R14 and R16 drew it for release 1.1 and left it as a survivor (28 of 30). Release 1.1's account that R13's draw did not take mutant 7 was wrong. Mutant 7 (`push & (count == 5'd0)` in queue 0 with `push` stuck at 1) loads queue 0's head register whenever the queue is empty. The head is then invalid, the next push into the empty queue loads the same entry in both designs, and every use of the head waits for its valid bit or a grant, so no port changes in any cycle. Mutant 3 (`map_plane` in the arbiter) lets plane 1's H load plane 0's anchor. The anchor takes its mapped H only while queue 0 has been empty for two cycles in a frame, which the 13 entries of a queue against the 13-cycle credit loop allow only in the first 13 cycles of a frame, while the writer has taken at most 14 beats and plane 0's window is open whatever the anchor holds. An instrumented copy counted at most 14 beats at every such edge over all twelve runs, and both mutants applied by hand pass all twelve runs, so no directed test was added.
- In release 1.2, bit 16 of `LINES_OUT` can read 0 while a started frame still waits (Chaves-MPR Design Review, finding V7). A frame's last pixel is granted about 10 cycles before it leaves, and the next volume can start in that gap. For a frame of up to 7 pixels without back-pressure, or a longer one under back-pressure, the old frame's first pixel can then leave after the new frame's start, and its `tuser` transfer clears bit 16 as the change request defines. A count of started frames would fix it and is not made. The project's bench does not reach this case; the review's own directed cases did.
- The patched bench takes bit 16's expected value from the case, because a frame start cannot be seen at the ports. A frame start in the same cycle as a `tuser` transfer is not reached by any run.
- The release 1.2 counters and their tap buffers sit outside the pixel-gap fence, up to 129 um from the stream registers, so the stream outputs' clock-to-output grew by 0.07 to 0.15 ns and the setup time of `pix0_tready` by 0.19 ns at the slow corner (Chaves-MPR Integration Notes, section 10.1). The new flops hang from new clock leaves one buffer below their neighbours.
- The release 1.1 RTL changes were compared with their release 1.0 forms by simulation and by the locked bench, not by a formal proof between the two RTL forms, because their registers differ.
- For a pixel that needs no read the queue entry's indices, weights and need are undefined, where release 1.0 held them at 0. Nothing reads them, as the review worked through (Chaves-MPR Design Review, section 6).
- Hold slack is +0.038 ns at the fast corner, at an SRAM data input, because the flow pads only the ends that miss 30 ps. The timing ECO stage checks 10 ps on sign-off's extraction.
- About 250 SRAM inputs carry a hold buffer, because the macro clock's lead over its bank registers (0.065 ns at the fast corner) covers only part of the macro hold times.
- In test mode a reset pulse that spans no clock edge reaches the core unseen by any edge-sampled check, so the bench switches the assertions off for eight edges after such a pulse.
- Setup margin at the slow corner is +0.632 ns. The flow repairs against the cell Liberty that sign-off reads, the flow platform's copy, which is faster on this design than the kit's newer revision by about 0.29 ns (run R8).
- The `clk` tree spreads its arrivals by 0.70 ns at the slow corner in release 1.1 (1.72 to 2.43 ns), with the macro clock pins one gate delay ahead of their bank registers, as intended (Chaves-MPR Block Specification, section 9.1). In release 1.2 the spread is 0.88 ns (1.72 to 2.61 ns), because the new flops hang one branch buffer below the tree. `scan_en` must be held 1.33 ns past the `clk` edge at its pin at the slow corner in shift (Chaves-MPR Integration Notes, section 9.3).
- The shifting queues and FIFOs clock every entry on each push. Full-load cell power still fell by 1.36 mW from release 1.0 to 1.1, but the parts of that change were not measured.
- The grid's Metal5 straps cross only the SRAM block. Across the logic the rails reach the TopMetal1 straps through stacked vias, because Metal5 straps there blocked those vias.
- The power figures come from a simulation without cell delays, so glitch power is not counted. The SRAM part is priced from the macro Liberty's fixed energies per access and per pin toggle.
- The timing ECO stage found nothing to repair on the release 1.1 layout and added 36 hold cells on the release 1.2 layout. Its setup branch has not run on a real miss.
- The repair inside the routing stage extracts with the layout tool's own extractor, which reads about 4% more capacitance than sign-off's; the timing ECO stage times the result with sign-off's extraction.
- The kit's extra DRC rules are left out of whole runs and run by `make drc-full` alone, in a copy of the build folder, because two makes in one build folder collided on a content stamp (run record R13).
- The flow's layout results move by about 300 cells between placements of nearly the same netlist (run record R12), so the cell count is reproducible only for the same sources and thread counts.
