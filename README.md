# Chaves-MPR

Chaves-MPR is the live-slice extractor of a matrix-probe ultrasound SoC. It keeps the latest 16 range samples of each of the 256 beams of a sparse volume in eight 512x16 two-port SRAMs, walks the pixels of up to two planes along arcs of constant range through Cartesian coordinates, maps each pixel back onto the beam grid and interpolates it trilinearly from its eight nearest samples. Each plane leaves on its own 16-bit AXI4-Stream. This repository takes the block `chaves_mpr` from RTL to a flat, routed IHP SG13G2 layout at 117.5 MHz.

![Routed layout of release 2.0 (run R22): eight SRAMs at the west end, logic to the east](runs/final.png)

**Release 2.1 is the signed-off release.** Its release commit is e947c19 (tag `release-2.1`), signed off by run R25: `make signoff` and `signoff run --release` on both configurations in a fresh clone of e947c19 with an empty build folder, every run SIGNOFF PASS and every project script passing. It is a metal-only revision of release 2.0 (Chaves-MPR Block Specification, section 15): bit 16 of each plane's `LINES_OUT` is set while a started frame waits for its first pixel, which fixes finding V7 of the release 1.2 review, and `ID` reads 0x4D505203. The RTL, bench, model and case changes are patches in `eco/`, and `make` applies them to a copy in `build/eco/src`. The patch stage (`flow/eco_patch.tcl`) works on a copy of the finished 2.0 database and builds the change from 70 spare cells by metal alone: no cell is added, removed, resized or moved, 108 nets are connected and routed, and every other net keeps its 2.0 wires. `make` builds both releases and `make signoff` signs off both, the ECO with `signoff/chaves_mpr_eco.toml`, whose `frozen` check starts from the finished 2.0 DEF. Run R24 (`make all signoff SIGNOFF_ARGS=--record` in a fresh clone of dfdbbdf with an empty build folder) recorded both configurations, with SIGNOFF PASS in both; there every project script passed but the project's own equivalence proof of the finished 2.1 netlist, which ended INCONCLUSIVE, because eqcheck found no partner by behaviour for most of the used spare flops, whose count bits seldom change on random cycles. That proof now reads a copy of the netlist in which those flops, their nets and their gates have the names that synthesis gives the RTL's count, with a check that only names change, and it passed in R25, where a bad copy ended NOT-EQUIVALENT (`equivalence-fault`). The run record R24 and R25 gives the runs.

**Release 2.0** (release commit 7dd253a, tag `release-2.0`, release run R23) is the base-layer revision on which release 2.1 is patched: the release 1.2 function made in the sources, with a layout of its own in the 1.1 outline and 1,061 spare cells for later fixes in the metal layers alone (Chaves-MPR Block Specification, sections 13 and 14). Run R22 recorded its figures, and the run record R21 to R23 gives the changes and runs. R24 and R25 built the same 2.0 layout again.

Release 2.0 (commit 7dd253a), release 1.2 (commit dcd44fd), release 1.1 (commit 28b6154) and release 1.0 (commit 00e1d47) are earlier releases.

### Rebuilding an earlier release

Each release is rebuilt by checking out its commit into a fresh clone and running `make` there (2.0 at 7dd253a, or as the base of 2.1 from the current sources, whose finished DEF equals R22's in R24 and R25; 1.2 and 1.1 at dcd44fd, where `make` builds both; 1.1 alone at 28b6154; 1.0 at 00e1d47), with `make signoff` for its sign-off. The sign-off lock now holds the release 2.0 testbench and cases, so sign-off of an earlier release now fails `lock`: `signoff lock` in a clone of dcd44fd reports 9 of 50 locked files changed (the testbench and eight command files). Nothing else that those sign-off runs read has changed, so their other checks stand as their run records give them; they were not run again.

## Targets and results

The release 2.0 figures come from run R22 (commit 1a0bd44, the layout of the release, which R23 built again from the release commit and R24 again from dfdbbdf, each with the same DEF). The release 2.1 figures come from run R24 (commit dfdbbdf, fresh clone, empty build folder): the sign-off run of the ECO configuration with extracted parasitics and 5% OCV at every corner, and the project's scripts on the same layout. R25 (release commit e947c19, fresh clone, empty build folder) built the same 2.0 and 2.1 layouts (equal DEFs), and sign-off's `record` found 20 of 20 figures equal to R24's in each configuration. The runs are described in `runs/`.

| Target (statement of work) | Limit or aim | Release 2.0 | Release 2.1 | Source | State |
|---|---|---|---|---|---|
| Core clock, setup in `func` | 8.51 ns; 2.0 aims at +0.53 ns or more at the slow corner | +0.822 ns slow, +2.821 typical, +3.564 fast | +0.822 ns slow, +2.821 typical, +3.564 fast | sign-off `slack` | met, aim met |
| Register-port clock, scan shift | 20 ns, 40 ns | met; `shift` +18.925 ns | met; `shift` +18.925 ns | sign-off `slack` | met |
| Hold, both modes, every corner | 50 ps uncertainty; 2.0 aims at no negative slack | +0.014 ns (fast) | +0.014 ns (fast) | sign-off `slack` | met, aim met |
| Port budgets, skew at port registers | 3.8, 3.4, 11 ns; 16 ns in `shift` | met | met | sign-off `sdc`, `clocks` | met |
| Throughput, both planes | at least 995 pixels per kilocycle | 1000, and 1000 unequal | 1000, and 1000 unequal | bench `workload`, `lone_rate`; sign-off goals | met |
| Lone plane rate | one pixel per cycle at QUEUE_DEPTH 8 | 1.000 | 1.000 | bench `lone_rate` | met |
| Grant-to-pixel latency | at most 13 cycles | 13 | 13 | bench | met |
| Placed cells | about 48,000 synthesized; 2.0 aims at no more than 1.2's 53,427 without the spares | 47,599 synthesized, 54,661 placed, 53,600 without the spares | 54,661 placed, none added or removed | sign-off `size`, `frozen` | 2.0 aim missed by 173 cells (open) |
| Spare cells | 1% to 2% of the placed cells, at most 0.6% of the core | 1,061 cells, 1.94% of the placed cells, 0.568% of the core | 70 used by the fix, 991 free | `make check-floorplan` | met |
| Outline, pin table, abstract | 1.1's outline and pins | 3,522.72 x 880.74 um, 176 pins at their table places | abstract equal to 2.0's line for line | `make check-floorplan check-pins`, `make VARIANT=eco check-lef` | met |
| Change by metal alone (2.1) | no cell added, removed, resized or moved; at most 216 nets rerouted; no base layer changed | | 0, 0, 0, 0; 108 nets rerouted; Metal1 to Metal5 and Via1 to Via4 changed, no base layer | sign-off `frozen` and goals, `make VARIANT=eco check-masks` | met |
| `clk` arrival spread, slow corner | 2.0 aims at 0.702 ns or less | 0.661 ns (1.988 to 2.649 ns) | 0.661 ns | `make check-clock-tree` | aim met |
| Pixel port arcs of the views | 2.0 aims at 1.1's within 0.03 ns | up to 0.278 ns from 1.1 (`pix1_tready` setup; `pix0_tready` +0.240 ns, was +0.82 ns), outputs within -0.227 to +0.087 ns | within 3.2 ps of 2.0 in `func`, 7.4 ps in `shift` | `tools/view_changes.py` | 2.0 aim open after three attempts |
| Flops behind clock gates | at least 90% | 97.7% (7,366 of 7,542, 120 of them spare flops; 97.6% without them) | 97.7% (7,366 of 7,542) | `make check-gating` | met |
| Full scan | every flop on a chain | 7,542 flops in 8 chains, flushed on the placed and the finished netlist | flushed on the 2.1 netlist | `make scan-flush scan-flush-final` | met |
| Static IR drop per rail | 3% | 0.106% | 0.106% | sign-off `ir` | met |
| Grid current | LEF DC limits | 0.653 of the limit | 0.653 of the limit | `make check-grid-current` | met |
| Idle power over full load | at most 15% | 9.4% cells alone, 6.1% with SRAMs | 9.4% cells alone, 6.1% with SRAMs | `make check-power` | met |
| One-plane power over full load | at most 60% | 43.4% cells alone, 48.3% with SRAMs | 43.4% cells alone, 48.3% with SRAMs | `make check-power` | met |
| No control output unknown after reset | none | none | none | `make check-xcheck` | met |
| DRC, LVS, antennas | clean | 0 markers, LVS clean; 0 with the extra rules (862 rules, `make drc-full`) | 0 markers, LVS clean; 0 with the extra rules (862 rules) | sign-off `drc`, `lvs`, `antenna`; `make drc-full` | met |
| Hand-off views | LEF, Liberty, SPEF, SDC, netlist, GDS | 28 of 28 view checks | 28 of 28 view checks | `make check-views` | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in R22 (30 checks), R23 (31 checks, and at the release bars) and R24 (30 checks, faults 11 of 11) | SIGNOFF PASS in R24 (31 checks with `frozen`, goals 8 of 8, faults 5 of 5) and R25 (32 checks, record 20 of 20, and at the release bars); every project script passed in R25 (in R24 all but the project's own equivalence proof of the 2.1 netlist, since changed) | R22 to R25 | met |

Coverage is 100% of lines and branches in both configurations (2.0: 633 lines, 286 branches; 2.1: 632 and 288). The mutants check draws its mutants anew in each run: over all modules it caught 29 of 30 in R22 and R23 (mutant 7 set aside by rule and redrawn) and 28 of 30 in R24 for release 2.0, and 28 of 30 for release 2.1 (survivors 3 and 7), with 20 of 20 in control logic in every run (bars 85% and 70%; see the weaknesses below). Sign-off's RTL-to-netlist check left 206 of the 23,810 compare points of release 2.0 on random cycles in R22 and R23 and 229 in R24, and 207 of the 23,828 of release 2.1 in R24. `make check-pixel-out` proves the 2.0 output FIFO and stream unit equal to release 1.2's, and the 2.1 unit equal to 2.0's at every output but bit 16 and to a reference that takes each transfer at its own edge at every output. `doc/integration.rst` gives the clock insertion delays of every corner, its section 11 what release 2.0 changes for chip integration, and its section 12 what release 2.1 changes.

The power of the three loads at the typical corner, from the bench activity on the routed netlist (Chaves-MPR Block Specification, section 9.3), is given below for release 2.0 (R22) and release 2.1 (`make VARIANT=eco check-power` on the layout of R24, in the project build folder). The activity comes from a simulation without cell delays, so glitch power is not counted.

| Load | Release 2.0 cells | Release 2.1 cells | Spares booked in 2.1 | SRAMs | Release 2.1 total | Share of full, 2.1 cells alone | Share of full, 2.1 with SRAMs | Limit |
|---|---|---|---|---|---|---|---|---|
| Full two-plane | 34.315 mW | 34.319 mW | 0.088 mW | 18.096 mW | 52.415 mW | reference | reference | |
| One plane at half rate, biplane off | 14.905 mW | 14.907 mW | 0.079 mW | 10.409 mW | 25.316 mW | 43.4% | 48.3% | 60% |
| Idle | 3.209 mW | 3.210 mW | 0.070 mW | 0.001 mW | 3.211 mW | 9.4% | 6.1% | 15% |

The power check books 1.710 uW idle to each of the 41 spare clock gates, their own internal power and leakage, and idle is 9.2% of full without the power booked to the spares. The switching of their clock pins and leaf wires is booked to the leaf buffers, and the review estimated about 4.8 uW a gate in all (Chaves-MPR Design Review, section 8). Release 2.1's used spares are still booked as spares, and its two count gates open only at a frame start or a first pixel's transfer.

### Spare cells

The spares are placed after global placement and fixed, in four local groups beside the two stream registers, the read data register and the input skid register (108 cells each, sized from release 1.2's change: 13 flops, about 70 gates and the tap buffers), 32 grid and edge groups of 19 cells over the rest of the standard-cell area, the channel included, and a group of 21 cells on `reg_clk` at the east edge on chain 7. Each spare flop takes its clock from a spare clock gate of its group, its reset from its domain's reset tree, and sits on a scan chain with `D` tied, so it can be used by metal alone. Each spare clock gate takes `scan_en` on its test enable and the `Q` of its hold flop, the first spare flop that it clocks, on `GATE`: a core reset clears the hold flop and closes the gate in `func`, `scan_en` opens it in `shift`, and the edge after `scan_en` falls closes it again. A later fix moves `GATE` to its own enable or to a spare inverter with its input tied low, and `make spare-trial` did that once by metal alone on a copy of the R22 layout. Every input of a spare gate or buffer is tied, at most 8 to a tie cell, and its output is open. The picture below marks the spare cells (`make spare-picture`).

![Spare cells of release 2.0 (run R22) over the finished layout: local groups at the pin gaps and the register file, the grid and the edge rows](runs/spare_cells.png)

Release 2.1 uses 70 of the spares by metal alone: the first gate of each plane group with five of its flops and 27 logic cells for each plane's frame count, a grid buffer beside each walker for its frame start, and a NOR and an inverter of `grid_8_1` for `ID` bit 0 (Chaves-MPR Block Specification, section 15.4). The picture below marks them (`make VARIANT=eco eco-picture`, R24's layout).

![Spare cells used by release 2.1 (run R24): the two plane groups in the upper pin gap, and two grid groups beside the walkers](runs/eco_spares.png)

### Cells by kind

The layout's cells were counted by kind with `make cell-kinds`. The table below gives R15 (release 1.2), R18 (the 2.0 candidate) and R22 (release 2.0).

| Kind | R15, 1.2 | R18, 2.0 candidate | R22, 2.0 |
|---|---|---|---|
| Synthesized logic | 45,870 | 45,804 | 45,919 |
| Clock trees | 1,409 | 1,440 | 1,489 |
| Scan-enable tree | 1,079 | 1,103 | 1,104 |
| Reset trees | 246 | 301 | 299 |
| Hold buffers | 338 | 294 | 359 |
| Setup and design-repair cells | 3,157 | 3,268 | 3,287 |
| Port buffers, ties, antenna diodes | 1,151 | 1,152 | 1,151 |
| ECO patch: flops, logic, tap buffers | 185 | | |
| Spare cells | | 1,061 | 1,061 |
| Placed cells | 53,427 | 54,415 | 54,661 |
| Placed cells without the spares | 53,427 | 53,354 | 53,600 |

The spares add 120 flops to the reset and scan-enable trees across the die, which accounts for most of the growth of those trees. Against R18, R22 has 115 more synthesized cells kept in the layout (the new flops of the line counters among them), 49 more clock tree cells (the bank balance and delay cells among them) and 65 more hold cells (the delay cells on the transfer records and the ECO stage's one among them); the trial layouts of the same sources placed 53,340 to 53,792 cells without the spares (run record R21 to R23).

## Using the repository

The RTL is in `rtl/`, the testbench in `tb/`, the reference model and the generator of the test cases in `model/`, and the generated cases in `tests/cases/`. They hold the release 2.0 function, and the testbench and its cases are locked with the sign-off limits. The release 2.1 changes to them are the patches in `eco/`, which `make` applies to a copy in `build/eco/src`. The specification, interface, review table and integration notes are in `doc/`. The constraints are in `constraints/`, the layout scripts in `flow/`, the project's own checks in `checks/`, and the run records in `runs/`.

| Command | What it does |
|---|---|
| `make` | release 2.0: synthesis, floorplan, placement with the spare cells and scan chains, clock trees, routing, the timing ECO stage and GDS into `build/pnr/`, and the hand-off views into `build/views/`; then release 2.1 (`make VARIANT=eco all`): the patched copy, its synthesis, the register comparison with 2.0, the metal-only patch on a copy of the finished 2.0 database and the views, into `build/eco/` |
| `make signoff` | for each release, the whole sign-off run on the finished layout (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), then its project scripts: for 2.0 the floorplan check, the scan flush of the placed and the finished netlist, the project checks, the views check, the abstract's pins, the proof of `mpr_pixel_out` against release 1.2's and the equivalence proofs; for 2.1 the same on the 2.1 database, with the spare rules told the used spares, and the comparison of the abstract and the masks with 2.0, the proofs of the patched `mpr_pixel_out` and their bad copies, the equivalence proof on a bad copy of the 2.1 netlist, the V7 part of the bench on the 2.0 RTL and the spare trial |
| `make VARIANT=eco TARGET` | any target below on release 2.1 |
| `make bench` | sign-off's lock, design, bench, coverage and mutants checks |
| `make checks` | gating share, power of the three loads, four-state reset check, grid current, clock tree figures |
| `make views`, `make check-views`, `make check-pins` | the hand-off views, their check at a wrapper top and against the flat block, and the abstract against the pin table and outline |
| `make check-pixel-out` | eqcheck's proof that every output of `mpr_pixel_out` equals release 1.2's at every edge in `func`, for each plane |
| `make spare-trial` | a spare group used by metal alone on a copy of the finished layout, its gate opened by a spare inverter |
| `make units`, `make cell-kinds`, `make spare-picture` | the cells of each unit from a synthesis with the hierarchy kept, the cells of the finished layout by kind, and the picture of the spare cells |
| `make drc-full` | sign-off's drc check alone with the kit's extra rules (about an hour) |
| `make VARIANT=eco check-masks`, `check-lef`, `bench-v7-base`, `equivalence-fault` | the layers of the 2.1 GDS that differ from 2.0's (fails on a base layer), the 2.1 abstract against 2.0's, the bench's release 2.1 part alone on the 2.0 RTL, which must fail there on bit 16, and the equivalence proof on a copy of the 2.1 netlist whose plane 0 count bit 0 takes the complement of bit 1, which must end NOT-EQUIVALENT |
| `.ci/run` | the CI test: `make ci` (the bench with coverage and mutants of both releases, the `mpr_pixel_out` proofs of both, placement, equivalence, scan flush, early sign-off, floorplan check) |

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions. Their commands and thread counts are set in `tools/tools.mk`. The layout scripts also call OpenROAD, for pictures and for the extraction that sign-off uses, and the planted faults in the sign-off configuration call the layout tool. The IHP SG13G2 kit is read from `$PDK_ROOT` and the flow platform's LEF and RC files from `$FLOW_HOME`.

## Closed and open

RTL freeze: the first full pass froze the RTL at commit 45cdad0, and the second review's findings moved the freeze to bba1bce. Release 1.0 added two changes with a reason each (f17898c, a failing reset-pulse test; 55af5ca, 859 compare points of sign-off's RTL check on random cycles). Release 1.1 changed the RTL in d4a8e9a for the cells that the sign-off `size` figures and the layout's count by kind showed (run record R12), at the same function. Release 1.2's RTL change, the change request for `LINES_OUT` and `ID` revision 2, was carried as a patch at dcd44fd and is folded into `rtl/` for release 2.0 (52445ea), with the bench, cases and model changes. Release 2.0 changes the RTL once more (0efc4a8), for the review of its plan (Chaves-MPR Design Review, section 8, findings F6 and the clock gating of the counters): the count bits go behind a clock gate and read a copy of `tlast` and `tuser`, at the same function, which a new bench assertion holds. The release 2.0 run record's arc analysis (trials L3 and L4 of R17 to R20) was the reason for one more change (45196da): `tready` reaches only the FIFO control and one flop, and the line counter and waiting flag take the recorded transfer one edge later, with every read of `LINES_OUT` unchanged, which `make check-pixel-out` proves against release 1.2's unit.

Release 2.1's RTL change, for finding V7 of the release 1.2 review, is the patch `eco/rtl.patch`; the release 2.0 sources stay as they are, so that `make` rebuilds the 2.0 database (R24's DEF equals R22's).

Closed for release 2.1: the function in the specification and the interface specification (Chaves-MPR Block Specification, section 15; Interface Specification, sections 6 to 8), with the count's width derived from the block's depths (18 frames at most, 5 bits) and every case in which a frame sends no first pixel; the RTL, bench, model and case patches, the V7 part of the bench seen failing on the 2.0 RTL on bit 16 alone (19 reads), coverage and mutants in both configurations; the proofs of the patched `mpr_pixel_out` against 2.0 and against a reference unit, each seen failing on a bad copy; the patch stage on a copy of the finished 2.0 database, with the register comparison, 70 spare cells and 108 nets, every other net held; the project's checks on the 2.1 database, with the spare rules told used spares from free ones and the planted faults on free spares; the ECO's sign-off configuration with `frozen` and its goals; the mask comparison with its planted fault; the findings H1 to H5 of the review of the plan and the review of the change as built (Chaves-MPR Design Review, sections 10 and 11); the views and the integration and release notes; the recorded run R24 of both releases and `make VARIANT=eco drc-full` on the 2.1 layout; the project's own equivalence proof of the finished 2.1 netlist against the patched RTL, which did not pass in R24 nor in eight jobs after it that changed the job's keys or hints (six INCONCLUSIVE, one refused by eqcheck, one stopped), and passes since its copy of the netlist gives the used spare flops and gates the names of the RTL's count, seen failing on a bad copy; the release run R25 (`make signoff` and `signoff run --release` on both configurations in a fresh clone of e947c19, all SIGNOFF PASS, every project script passing) and the tag `release-2.1` on e947c19.

Closed for release 2.0: the fold of the 1.2 sources, equal to the lock; the counters behind a clock gate inside the pixel-gap fence; the spare plan in the specification and its build, with the floorplan check's spare rules, the cell kinds, the power and gating figures of the spares and four new planted faults; the spare clock gates held by a flop of their own, so that sign-off's `constrained` passes in both modes with no pending row (the `tool:` reason given for `func` in R18 to R20 was wrong: the tied `GATE` closed the gate there by design, Chaves-MPR Design Review, section 9); `tready` into one flop, proved against release 1.2's unit; the `clk` spread within its aim (0.661 ns); the layout in the 1.1 outline with the 1.1 pin table and SRAM block, its abstract held to the pin table and outline; setup, hold, power, gating, scan, IR drop, grid current, DRC, LVS and the views; the reviews of the plan, of the spares as built and of the hook-up (Chaves-MPR Design Review, sections 8 and 9); the specification, integration notes and release notes; runs R17 to R23 and the tag `release-2.0` on 7dd253a.

Open:
- The pixel port arcs against release 1.1's: up to 0.278 ns (`pix1_tready` setup at the slow corner; `pix0_tready` +0.240 ns, from +0.82 ns) against the aim of 0.03 ns, after three attempts (L1 is the first layout; L3, L4 and the `tready` change of R21 to R23). What is left is the FIFO count path behind `tready`, the same RTL as release 1.1's, which synthesis maps into other gates in the 2.0 netlist (0.18 ns longer on `pix1_tready`), and the new tree's arrivals at the stream and count registers.
- Placed cells without the spares: 53,600 in R22 against the aim of 53,427 (release 1.2's). R18 met it with 53,354; the trial layouts of the release sources ranged from 53,340 to 53,792, so the count is within the spread of the layout's own results rather than set by one cause (run record R21 to R23). No attempt was made at it after the release 2.0 changes.
- Finding V7 of the review of release 1.2 stays in releases 1.2 and 2.0: bit 16 of `LINES_OUT` is cleared early in a rare sequence (below). Release 2.1 fixes it.
- 206 (R22, R23) to 229 (R24) of the 23,810 compare points of sign-off's RTL-to-netlist check of release 2.0, and 207 of the 23,828 of release 2.1 (R24; 229 in the first sign-off run of its layout), rest on 20,000 random cycles instead of a proof (the range root's squares and the interpolator's products), with the sign-off configurations' patience at 2. The project's own equivalence check proves the synthesized netlist equal to the RTL at every output and SRAM pin, with `scan_en` held low, and sign-off's `equiv` proves the final netlist equal to the synthesized one register by register.
- The kit's density rules are not run, because fill is left to the chip.

## Known weaknesses

- Up to two mutants over all modules survive when sign-off's mutants check draws them, and neither can be reached from the ports. The check sets some mutants aside by rule and draws others in each run, so its figure moves: R13 set mutant 7 aside by rule without proof and redrew it, and so did R15 for both releases and R16 for release 1.2 (29 of 30 caught), while R14 and R16 drew it for release 1.1 and left it as a survivor (28 of 30). Release 1.1's account that R13's draw did not take mutant 7 was wrong. Mutant 7 (`push & (count == 5'd0)` in queue 0 with `push` stuck at 1) loads queue 0's head register whenever the queue is empty. The head is then invalid, the next push into the empty queue loads the same entry in both designs, and every use of the head waits for its valid bit or a grant, so no port changes in any cycle. Mutant 3 (`map_plane` in the arbiter) lets plane 1's H load plane 0's anchor. The anchor takes its mapped H only while queue 0 has been empty for two cycles in a frame, which the 13 entries of a queue against the 13-cycle credit loop allow only in the first 13 cycles of a frame, while the writer has taken at most 14 beats and plane 0's window is open whatever the anchor holds. An instrumented copy counted at most 14 beats at every such edge over all twelve runs, and both mutants applied by hand pass all twelve runs, so no directed test was added. In release 2.0 the check drew both in R17, R18 and R24 and left them as survivors (28 of 30, 93.3%), and R21, R22 and R23 set mutant 7 aside and redrew it (29 of 30). For release 2.1 R24 caught 28 of 30, with the same two survivors. The check drew no mutant of the 2.1 count in these runs, so 24 mutants of the count, its gate and bit 16 were made by hand in a copy and run through the patched bench, and the deep-count sequence was added for the four that first survived (bits 2 to 4 stuck at 0 and the lost reset); all 24 then fail.
- In releases 1.2 and 2.0, bit 16 of `LINES_OUT` can read 0 while a started frame still waits (Chaves-MPR Design Review, finding V7). A frame's last pixel is granted about 10 cycles before it leaves, and the next volume can start in that gap. For a frame of up to 7 pixels without back-pressure, or a longer one under back-pressure, the old frame's first pixel can then leave after the new frame's start, and its `tuser` transfer clears bit 16 as the change request defines. Release 2.1 fixes it with a count of started frames; the release 2.1 bench reaches the case and 2.0 fails it.
- The bench takes bit 16's expected value from the case, because a frame start cannot be seen at the ports. The release 2.1 bench places frame starts by the volume start's latency from beat 0 at the port (two `clk` edges, Chaves-MPR Interface Specification, section 3.1) and checks that latency at each placed read. The release 2.0 bench reaches no frame start in the same cycle as a `tuser` transfer; the 2.1 bench does.
- Release 2.1 leaves each plane's 2.0 flag, its start flop and their two gates in the layout, clocked and without a load outside themselves. Each plane's frame start crosses about 2 mm to its plane group on one grid buffer, where the grid plans one every 300 um; its slack is +3.26 ns (plane 0) and +3.44 ns (plane 1) at the slow corner in the layout tool's timing on the nominal extraction, with the buffer driving 0.31 pF at a slew of 0.48 ns. The patch stage finds the frame start in the 2.0 netlist by its gate structure (the inverter on the `FRAME_COUNT` enable's NAND with the core reset) and stops if that structure is not found; the equivalence proofs of the 2.1 netlist hold the result.
- The project's equivalence proof of the finished 2.1 netlist passes only on a copy in which the used spare flops, their `Q` nets and the used spare gates have the names that synthesis gives the RTL's count registers and gates. eqcheck paired registers by name or by behaviour, and the count's bits seldom change on random cycles, so without the names it found no partner for most of them. The names come from the patch's own net names (`eco_GROUP_next_B`, `eco_GROUP_enable`), and the script stops if any name is taken or any count bit is missing.
- In release 2.1 the count takes any value in a scan test and keeps it until the core reset that follows. In `func` it wraps only on a `tuser` transfer with no counted frame start, which the specification's cases exclude (Chaves-MPR Block Specification, section 15.3).
- Release 2.0's new layout and tree move the pixel port arcs of the views against release 1.1's, up to 0.278 ns for `pix1_tready`'s setup time at the slow corner, and the clock-to-output arcs by -0.227 to +0.087 ns (run record R21 to R23). A chip that closed its timing on the release 1.2 views must time the block again with the release 2.0 views (Chaves-MPR Integration Notes, section 11.3).
- Sign-off's timer does not open `sg13g2_slgcp_1` for `SCE` while `GATE` is constant 0, so a spare gate with a tied enable would leave its flops unclocked in every mode. Each spare gate is therefore held by a flop of its own group, and a gate whose test enable is tied low times clean and is caught only by the scan flush of the finished netlist (planted fault `spare_enable_tied`). After a scan test, a gate whose hold flop was left at 1 passes one more edge when `scan_en` falls.
- The power check books to a spare clock gate only its own internal power and leakage, 1.71 uW idle. The switching of its clock pin and its branch of the leaf wire is booked to the leaf buffer, and the review estimated about 4.8 uW a gate in all, about 0.2 mW idle for the 41 gates (Chaves-MPR Design Review, section 8, case A4). The first spare flop of each run on a chain also sees its scan data pin follow the flop before it under load.
- Clock tree synthesis put a buffer beneath each of the eight spare clock gates of the local groups. It holds still with the gate.
- CI runs the scan flush on the placed layout, and `make signoff` also on the finished one.
- The release 1.1 RTL changes were compared with their release 1.0 forms by simulation and by the locked bench, not by a formal proof between the two RTL forms, because their registers differ.
- For a pixel that needs no read the queue entry's indices, weights and need are undefined, where release 1.0 held them at 0. Nothing reads them, as the review worked through (Chaves-MPR Design Review, section 6).
- Hold slack is +0.014 ns at the fast corner in release 2.0 (`g_bank[7].u_bank.read_enable_q` into its macro). The flow pads only the ends that miss 30 ps, and the timing ECO stage, after it balances the bank leaves on sign-off's extraction, puts a delay cell on each end under 10 ps; a later macro clock takes hold margin from macro inputs driven from outside the bank.
- About 266 SRAM inputs carry a hold buffer, because the macro clock's lead over its bank registers (0.037 ns at the fast corner in R22) covers only part of the macro hold times.
- In test mode a reset pulse that spans no clock edge reaches the core unseen by any edge-sampled check, so the bench switches the assertions off for eight edges after such a pulse.
- Setup margin at the slow corner is +0.822 ns in release 2.0, with setup repaired to 0.4 ns at the tree and routing stages; with a margin of 0.1 ns the trial layouts of the same sources ended anywhere from +0.36 to +1.06 ns. The flow repairs against the cell Liberty that sign-off reads, the flow platform's copy, which is faster on this design than the kit's newer revision by about 0.29 ns (run R8).
- The `clk` tree spreads its arrivals by 0.661 ns at the slow corner in release 2.0 (1.988 to 2.649 ns), against 0.70 ns in release 1.1 and 0.88 ns in release 1.2, from a bank's macro clock pins, which lead their bank registers as intended (Chaves-MPR Block Specification, section 9.1), to the bank register behind the deepest gated branch. The bank leaves are balanced three times, the last on sign-off's extraction in the ECO stage, because the estimates of the tree and routing stages missed the routed arrivals by up to 0.075 ns. Buffers at the `clk` pin hold the insertion at the pixel port registers to release 1.1's. `scan_en` timing in shift is given in the Chaves-MPR Integration Notes, section 9.3.
- The shifting queues and FIFOs clock every entry on each push. Full-load cell power still fell by 1.36 mW from release 1.0 to 1.1, but the parts of that change were not measured.
- The grid's Metal5 straps cross only the SRAM block. Across the logic the rails reach the TopMetal1 straps through stacked vias, because Metal5 straps there blocked those vias.
- The power figures come from a simulation without cell delays, so glitch power is not counted. The SRAM part is priced from the macro Liberty's fixed energies per access and per pin toggle.
- The timing ECO stage found nothing to repair on release 1.1's layout and on the release 2.0 candidate of R18, and added 36 hold cells on the release 1.2 layout. On release 2.0 it changed three bank leaves and added one delay cell. Its setup branch has not run on a real miss.
- The repair inside the routing stage extracts with the layout tool's own extractor, which reads about 4% more capacitance than sign-off's; the timing ECO stage times the result with sign-off's extraction.
- The kit's extra DRC rules are left out of whole runs and run by `make drc-full` alone. Beside `make signoff` in one build folder it runs with make told to take the GDS as built (`make -o build/pnr/final.gds drc-full`, as in R22), because two makes in one build folder collided on a content stamp (run record R13).
- The flow's layout results move by about 300 to 450 cells between placements of nearly the same netlist (run records R12 and R21 to R23), so the cell count is reproducible only for the same sources and thread counts.
- The pixel output nets took hold buffers at the tree and routing stages in some trial layouts (31 outputs in L11) and none in the release layout. Holding those nets from hold repair in the flow (trial L11a) left sign-off's extraction still needing hold cells on 22 outputs, so it was not kept.
- `make spare-trial` tried a metal-only use of one spare group, on one gate: the `pix0` group on the 2.0 layout and the `beam` group on the 2.1 layout. Release 2.1 itself used the first gate of each plane group.
- eqcheck took about ten cores at its peak whatever its thread count says. `tools/pixel_out_equivalence.sh` pins itself to four with `taskset`; the other calls (`tools/equivalence.sh`, `tools/eco_compare.py`, sign-off's own) were not changed.
