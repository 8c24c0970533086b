# Chaves-MPR

Chaves-MPR is the live-slice extractor of a matrix-probe ultrasound SoC. It keeps the latest 16 range samples of each of the 256 beams of a sparse volume in eight 512x16 two-port SRAMs, walks the pixels of up to two planes along arcs of constant range through Cartesian coordinates, maps each pixel back onto the beam grid and interpolates it trilinearly from its eight nearest samples. Each plane leaves on its own 16-bit AXI4-Stream. This repository takes the block `chaves_mpr` from RTL to a flat, routed IHP SG13G2 layout at 117.5 MHz.

![Routed layout of run R28: eight SRAMs at the west end, logic to the east](runs/final.png)

**The current sources build release 3.0, signed off by run R28.** R28 ran `make all signoff SIGNOFF_ARGS=--record` in a fresh clone of aa53e55 with an empty build folder: sign-off ended with SIGNOFF PASS (30 checks, faults 11 of 11), and every project script passed. The commits after aa53e55 change documents and run records alone. Release 3.0 is release 2.1's function, now in the sources, with five faults of its resets and register handshake mended (Chaves-MPR Block Specification, section 16). An enabled plane starts no frame until a volume start takes its commit after power-up or a core reset. A register access that meets a core reset is answered only after the core has performed it on the reset values. After a register-port reset the fabric side takes a request only once it has seen the core's acknowledge low. The grant assertion sees a test-mode reset pulse that spans no clock edge. The reset pins are timed in `shift`, removal included. The block is laid out anew in the release 1.1 outline with the same pin table, SRAM block and spare plan, so every mask changes against release 2.1. Release 3.0 is not cut: it has no release commit, tag or release run, and `ID` still reads 0x4D505203, release 2.1's value.

**Release 2.1 is the last cut release** (release commit e947c19, tag `release-2.1`, release run R25). It is a metal-only revision of release 2.0 (release commit 7dd253a, tag `release-2.0`, release run R23) with 70 of its spare cells, which fixes finding V7 of the release 1.2 review (Chaves-MPR Block Specification, section 15). Release 1.2 (commit dcd44fd), release 1.1 (commit 28b6154) and release 1.0 (commit 00e1d47) are earlier releases.

### Rebuilding an earlier release

Each release is rebuilt by checking out its commit into a fresh clone and running `make` there, with `make signoff` for its sign-off: 2.1 and 2.0 at e947c19, where `make` builds both (2.1 as the ECO, `make VARIANT=eco`); 2.0 alone at 7dd253a; 1.2 and 1.1 at dcd44fd; 1.1 alone at 28b6154; 1.0 at 00e1d47. The release 2.1 ECO's patches and scripts stay in the tree but are outside the build and CI, since the current layout does not need them: `eco/rtl.patch` and `eco/model.patch` (folded into `rtl/` and `model/`), `flow/eco_patch.tcl`, `signoff/chaves_mpr_eco.toml`, `design_eco.json`, and `tools/eco_compare.py`, `tools/def_rerouted.py`, `tools/gds_layers.py` and `tools/equivalence_fault.py`. They run at e947c19. The sign-off lock now holds a testbench that keeps the assertions on through a test-mode reset pulse, so sign-off of an earlier release now fails `lock`; nothing else that those sign-off runs read has changed, and their other checks stand as their run records give them.

## Targets and results

The release 3.0 figures come from run R28 (fresh clone of aa53e55, empty build folder) and the release 2.1 figures from run R24, which R25 built again with the same DEF. The runs are described in `runs/`.

| Target (statement of work) | Limit or aim | Release 3.0 (R28) | Release 2.1 (R24) | Source | State |
|---|---|---|---|---|---|
| Core clock, setup in `func` | 8.51 ns | +0.916 ns slow, +2.788 typical, +3.432 fast | +0.822 ns slow, +2.821 typical, +3.564 fast | sign-off `slack` | met |
| Register-port clock, scan shift | 20 ns, 40 ns | met; `shift` +15.255 ns | met; `shift` +18.925 ns | sign-off `slack` | met |
| Hold, both modes, every corner | 50 ps uncertainty | +0.015 ns (fast) | +0.014 ns (fast) | sign-off `slack` | met |
| Port budgets, skew at port registers | 3.8, 3.4, 11 ns; 16 ns in `shift` | met, the reset pins' recovery and removal in `shift` included | met | sign-off `sdc`, `clocks`, `slack` | met |
| Throughput, both planes | at least 995 pixels per kilocycle | 1000, and 1000 unequal | 1000, and 1000 unequal | bench `workload`, `lone_rate`; sign-off goals | met |
| Lone plane rate | one pixel per cycle at QUEUE_DEPTH 8 | 1.000 | 1.000 | bench `lone_rate` | met |
| Grant-to-pixel latency | at most 13 cycles | 13 | 13 | bench | met |
| Placed cells | about 48,000 synthesized | 47,800 synthesized, 54,748 placed, 53,687 without the spares | 54,661 placed, none added or removed against 2.0 | sign-off `size` | met |
| Spare cells | 1% to 2% of the placed cells, at most 0.6% of the core | 1,061 cells, 1.94% of the placed cells, 0.568% of the core, all free | 70 used by the fix, 991 free | `make check-floorplan` | met |
| Outline, pin table | 1.1's outline and pins | 3,522.72 x 880.74 um, 176 pins at their table places | abstract equal to 2.0's | `make check-floorplan check-pins` | met |
| Full scan | every flop on a chain | 7,552 flops in 8 chains, flushed on the placed and the finished netlist | flushed on the 2.1 netlist | `make scan-flush scan-flush-final` | met |
| Flops behind clock gates | at least 90% | 97.7% (7,376 of 7,552, 120 of them spare flops; 97.6% without them) | 97.7% (7,366 of 7,542) | `make check-gating` | met |
| Static IR drop per rail | 3% | 0.081% | 0.106% | sign-off `ir` | met |
| Grid current | LEF DC limits | 0.718 of the limit | 0.653 of the limit | `make check-grid-current` | met |
| Idle power over full load | at most 15% | 9.1% cells alone, 5.9% with SRAMs | 9.4% cells alone, 6.1% with SRAMs | `make check-power` | met |
| One-plane power over full load | at most 60% | 43.2% cells alone, 48.2% with SRAMs | 43.4% cells alone, 48.3% with SRAMs | `make check-power` | met |
| No control output unknown after reset | none | none | none | `make check-xcheck` | met |
| DRC, LVS, antennas | clean | 0 markers, LVS clean; 0 with the extra rules (862 rules, `make drc-full`) | 0 markers, LVS clean; 0 with the extra rules (862 rules) | sign-off `drc`, `lvs`, `antenna`; `make drc-full` | met |
| Hand-off views | LEF, Liberty, SPEF, SDC, netlist, GDS | 28 of 28 view checks | 28 of 28 view checks | `make check-views` | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in R28 (30 checks, faults 11 of 11) | SIGNOFF PASS in R24 and R25 | R24, R25, R28 | met |

Coverage is 100% of lines and branches (release 3.0: 640 lines, 293 branches in R28; release 2.1: 632 and 288). The mutants check draws its mutants anew in each run; R28 caught 28 of 30 over all modules (survivors 3 and 7) and 20 of 20 in control logic (bars 85% and 70%; see the weaknesses below). Sign-off's RTL-to-netlist check left 230 compare points of release 3.0 on random cycles in R28 (206 to 229 of release 2.0 in R22 to R25, 207 of release 2.1 in R24 and R25). `make check-pixel-out` proves `mpr_pixel_out` equal to release 2.0's at every output but bit 16 and to a reference that takes each transfer at its own edge at every output. The project's reset bench (`make bench-resets`) passes its three tests on the release 3.0 RTL and fails all three on release 2.1's (`make bench-resets-before`). `doc/integration.rst` gives the clock insertion delays of every corner and, in section 13, what release 3.0 changes for chip integration.

The power of the three loads at the typical corner, from the bench activity on the routed netlist (Chaves-MPR Block Specification, section 9.3), is given below for release 3.0 (R28) and release 2.1 (R24). The activity comes from a simulation without cell delays, so glitch power is not counted.

| Load | Release 2.1 cells | Release 3.0 cells | Spares booked in 3.0 | SRAMs | Release 3.0 total | Share of full, cells alone | Share of full, with SRAMs | Limit |
|---|---|---|---|---|---|---|---|---|
| Full two-plane | 34.319 mW | 33.647 mW | 0.089 mW | 18.096 mW | 51.743 mW | reference | reference | |
| One plane at half rate, biplane off | 14.907 mW | 14.535 mW | 0.079 mW | 10.409 mW | 24.944 mW | 43.2% | 48.2% | 60% |
| Idle | 3.210 mW | 3.051 mW | 0.070 mW | 0.001 mW | 3.052 mW | 9.1% | 5.9% | 15% |

The power check books 1.713 uW idle to each of the 41 spare clock gates, their own internal power and leakage, and idle is 8.9% of full without the power booked to the spares. The switching of their clock pins and leaf wires is booked to the leaf buffers, and the review estimated about 4.8 uW a gate in all (Chaves-MPR Design Review, section 8).

### Spare cells

The spares are placed after global placement and fixed, in four local groups beside the two stream registers, the read data register and the input skid register (108 cells each, sized from release 1.2's change: 13 flops, about 70 gates and the tap buffers), 32 grid and edge groups of 19 cells over the rest of the standard-cell area, the channel included, and a group of 21 cells on `reg_clk` at the east edge on chain 7. Each spare flop takes its clock from a spare clock gate of its group, its reset from its domain's reset tree, and sits on a scan chain with `D` tied, so it can be used by metal alone. Each spare clock gate takes `scan_en` on its test enable and the `Q` of its hold flop, the first spare flop that it clocks, on `GATE`: a core reset clears the hold flop and closes the gate in `func`, `scan_en` opens it in `shift`, and the edge after `scan_en` falls closes it again. A later fix moves `GATE` to its own enable or to a spare inverter with its input tied low, as release 2.1 did with 70 of the release 2.0 spares and as `make spare-trial` does once on a copy of the finished layout. Every input of a spare gate or buffer is tied, at most 8 to a tie cell, and its output is open. A local group is laid out in the rows beyond its registers, or around them where its fence leaves no rows beyond them. The picture below marks the spare cells of R28 (`make spare-picture`).

![Spare cells of run R28 over the finished layout: local groups at the pin gaps and the register file, the grid and the edge rows](runs/spare_cells.png)

### Cells by kind

The layout's cells were counted by kind with `make cell-kinds`. The table below gives R22 (release 2.0, whose cells release 2.1 keeps) and R28 (release 3.0).

| Kind | R22, 2.0 and 2.1 | R28, 3.0 |
|---|---|---|
| Synthesized logic | 45,919 | 45,863 |
| Clock trees | 1,489 | 1,364 |
| Scan-enable tree | 1,104 | 1,106 |
| Reset trees | 299 | 415 |
| Hold buffers | 359 | 324 |
| Setup and design-repair cells | 3,287 | 3,574 |
| Port buffers, ties, antenna diodes | 1,151 | 1,049 |
| Spare cells | 1,061 | 1,061 |
| Placed cells | 54,661 | 54,748 |
| Placed cells without the spares | 53,600 | 53,687 |

In release 3.0 the 800 flops of the two working geometry copies take the core reset, so their reset pins leave the tie cells (about 100 fewer) for the reset tree (116 more buffers).

## Using the repository

The RTL is in `rtl/`, the testbench in `tb/`, the reference model and the generator of the test cases in `model/`, and the generated cases in `tests/cases/`. The RTL and the model hold the release 3.0 function. The testbench and its cases are locked with the sign-off limits and hold the release 2.0 function, and the patches `tb/frame_count.patch`, `tb/port_release.patch` and `tests/frame_count.patch` bring them to the current function in a copy in `build/src`, which the sign-off bench reads (`make bench-source`, or any target that needs it). The project's own reset and register-port bench is `tb/chaves_mpr_resets_tb.sv`. The specification, interface, review table, release notes and integration notes are in `doc/`. The constraints are in `constraints/`, the layout scripts in `flow/`, the project's own checks in `checks/`, and the run records in `runs/`.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, placement with the spare cells and scan chains, clock trees, routing, the timing ECO stage and GDS into `build/pnr/`, and the hand-off views into `build/views/` |
| `make signoff` | the whole sign-off run on the finished layout (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), then the project scripts: the floorplan check, the scan flush of the placed and the finished netlist, the project checks, the views check, the abstract's pins, the proofs of `mpr_pixel_out` and their bad copies, the reset bench, the equivalence proofs and the spare trial |
| `make bench` | sign-off's lock, design, bench, coverage and mutants checks |
| `make bench-resets`, `make bench-resets-before` | the reset and register-port bench on `rtl/`, and on the release 2.1 RTL from the project's history, where every test must fail |
| `make checks` | gating share, power of the three loads, four-state reset check, grid current, clock tree figures |
| `make views`, `make check-views`, `make check-pins` | the hand-off views, their check at a wrapper top and against the flat block, and the abstract against the pin table and outline |
| `make check-pixel-out`, `make pixel-out-faults` | eqcheck's proofs of `mpr_pixel_out` against release 2.0's unit without bit 16 and against the release 2.1 reference, for each plane, and the same on bad copies, which must end NOT-EQUIVALENT |
| `make spare-trial` | a spare group used by metal alone on a copy of the finished layout, its gate opened by a spare inverter |
| `make units`, `make cell-kinds`, `make spare-picture` | the cells of each unit from a synthesis with the hierarchy kept, the cells of the finished layout by kind, and the picture of the spare cells |
| `make drc-full` | sign-off's drc check alone with the kit's extra rules (about an hour) |
| `.ci/run` | the CI test: `make ci` (the bench with coverage and mutants, the reset bench, the `mpr_pixel_out` proofs, placement, equivalence, scan flush, early sign-off, floorplan check) |

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions. Their commands and thread counts are set in `tools/tools.mk`. The layout scripts also call OpenROAD, for pictures and for the extraction that sign-off uses, and the planted faults in the sign-off configuration call the layout tool. The IHP SG13G2 kit is read from `$PDK_ROOT` and the flow platform's LEF and RC files from `$FLOW_HOME`.

## Closed and open

RTL freeze: the first full pass froze the RTL at commit 45cdad0, and the second review's findings moved the freeze to bba1bce. Release 1.0 added two changes with a reason each (f17898c, a failing reset-pulse test; 55af5ca, 859 compare points of sign-off's RTL check on random cycles). Release 1.1 changed the RTL in d4a8e9a for the cells that the sign-off `size` figures and the layout's count by kind showed (run record R12), at the same function. Release 1.2's change request for `LINES_OUT` and `ID` revision 2 was carried as a patch at dcd44fd and folded into `rtl/` for release 2.0 (52445ea). Release 2.0 changed the RTL for the review of its plan (0efc4a8) and for the arc analysis of its run record (45196da). Release 2.1's change for finding V7 was the patch `eco/rtl.patch`, folded into `rtl/` for release 3.0 (0f077d0). Release 3.0 changes the RTL once more (d32f2d1) for five faults found in release 2.1, each shown by a failing test: the three tests of `make bench-resets-before`, the locked bench's `core_reset` run with `grant_reaches_fifo`, and, for the reset pins' timing in `shift`, the constraints' own reason, which did not hold there.

Closed for release 3.0: the fold of the release 2.1 sources, with the frame count in the pixel-gap fence; the five mends, each with a test that fails on release 2.1 and passes on release 3.0 (three in the project's reset bench, the locked `core_reset` run for the assertion) and, for the reset pins, the `shift` constraints and views with recovery and removal arcs; the locked bench and pending list copied, the pending rows of `core_reset` dropped once it passed; the bench's check of the first acknowledge after a register-port reset moved to the specified edge, which catches the mutant that R26 left; the specification corrections (the range latch edge, the volume-end gap on the beam input, the walk's accuracy and line bound, and the edges and outcomes that the documents left open); the new layout with its floorplan, spares, scan chains, clock trees, routing and views; setup, hold, power, gating, scan, IR drop, grid current, DRC, LVS and the views; the sign-off runs R26 and R27, which found the spare rule, the workload name, a mutant survivor and the reset pins' removal in `shift`, and the recorded run R28 with `make drc-full` on its layout (run record R26 to R28); the integration notes for release 3.0 (Chaves-MPR Integration Notes, section 13).

Closed for release 2.1 and earlier: as their run records and the release notes give them (release 2.1: R24 and R25; release 2.0: R17 to R23).

Open:
- Release 3.0 is not cut: no release commit, tag, release notes or release run (`signoff run --release`), and `ID` still reads release 2.1's 0x4D505203.
- An access in flight at a register-port reset is covered only with `clk` at 70 MHz or faster (`reg_clk` at 50 MHz, each crossing within its bound of 8.51 ns), since the fabric side cannot tell whether the core will still answer it. In zero-delay runs the case passed up to an 18 ns `clk` and failed from 25 ns. An access that the core had performed before that reset is covered at any frequency.
- The port arcs of the views moved against release 2.0's by up to 1.05 ns (`beam_valid` setup at the slow corner; `pix0_tready` setup 0.63 ns), against 2.0's aim of 0.03 ns from release 1.1's, which stayed open after three attempts for release 2.0 and was not attempted again. The placed cells without the spares are 53,687 against 2.0's aim of 53,427, also not attempted again.
- 230 of the 23,840 compare points of sign-off's RTL-to-netlist check rest on 20,000 random cycles instead of a proof (the range root's squares and the interpolator's products), with the sign-off configuration's patience at 2. The project's own equivalence check proves the synthesized and the placed netlist equal to the RTL at every output and SRAM pin, with `scan_en` held low, and sign-off's `equiv` proves the final netlist equal to the synthesized one register by register.
- The kit's density rules are not run, because fill is left to the chip.

## Known weaknesses

- Up to two mutants over all modules survive when sign-off's mutants check draws them, and neither can be reached from the ports. The check sets some mutants aside by rule and draws others in each run, so its figure moves. Mutant 7 (`push & (count == 5'd0)` in queue 0 with `push` stuck at 1) loads queue 0's head register whenever the queue is empty. The head is then invalid, the next push into the empty queue loads the same entry in both designs, and every use of the head waits for its valid bit or a grant, so no port changes in any cycle. Mutant 3 (`map_plane` in the arbiter) lets plane 1's H load plane 0's anchor. The anchor takes its mapped H only while queue 0 has been empty for two cycles in a frame, which the 13 entries of a queue against the 13-cycle credit loop allow only in the first 13 cycles of a frame, while the writer has taken at most 14 beats and plane 0's window is open whatever the anchor holds. An instrumented copy counted at most 14 beats at every such edge over all twelve runs, and both mutants applied by hand pass all twelve runs, so no directed test was added. R26, R27 and R28 drew both and left them as survivors (28 of 30), as R24 and R25 did for releases 2.0 and 2.1. R26 also left mutant 108 (`u_port_reset.stage1` stuck at 1), which the bench's first-acknowledge check now catches (R27, R28).
- The project's reset bench runs under Poppy outside sign-off, so sign-off's mutants check never runs it. Its tests were seen failing on the release 2.1 RTL, and no mutant of the new handshake logic was run through it.
- An access in flight at a register-port reset is covered only with `clk` at 70 MHz or faster (open, above). An access that a core reset meets after `reg_ack` rose and while `reg_req` is still held is performed once more after the reset, on the reset values (Chaves-MPR Interface Specification, section 7).
- The grant assertion's edge counter is assertion code inside `` `ifndef SYNTHESIS ``, a register that synthesis never sees. Sign-off's `design` check passed it.
- In releases 1.2 and 2.0, bit 16 of `LINES_OUT` can read 0 while a started frame still waits (Chaves-MPR Design Review, finding V7). Releases 2.1 and 3.0 fix it with a count of started frames, which the patched bench reaches and release 2.0 fails.
- The bench takes bit 16's expected value from the case, because a frame start cannot be seen at the ports. The patched bench places frame starts by the volume start's latency from beat 0 at the port (two `clk` edges, Chaves-MPR Interface Specification, section 3.1) and checks that latency at each placed read.
- From release 2.1 the count of waiting frames takes any value in a scan test and keeps it until the core reset that follows. In `func` it wraps only on a `tuser` transfer with no counted frame start, which the specification's cases exclude (Chaves-MPR Block Specification, section 15.3).
- Release 2.1's own equivalence proof of its finished netlist passed only on a copy in which the used spare flops, their `Q` nets and the used spare gates had the names that synthesis gives the RTL's count registers and gates.
- The port arcs of the release 3.0 views moved against release 2.0's and 2.1's, up to 1.05 ns for `beam_valid`'s setup time at the slow corner (0.63 ns for `pix0_tready`'s), within the port budgets. A chip that closed its timing on the release 2.0 or 2.1 views must time the block again with the release 3.0 views (Chaves-MPR Integration Notes, section 13.3).
- Sign-off's timer does not open `sg13g2_slgcp_1` for `SCE` while `GATE` is constant 0, so a spare gate with a tied enable would leave its flops unclocked in every mode. Each spare gate is therefore held by a flop of its own group, and a gate whose test enable is tied low times clean and is caught only by the scan flush of the finished netlist (planted fault `spare_enable_tied`). After a scan test, a gate whose hold flop was left at 1 passes one more edge when `scan_en` falls.
- The power check books to a spare clock gate only its own internal power and leakage, 1.71 uW idle. The switching of its clock pin and its branch of the leaf wire is booked to the leaf buffer, and the review estimated about 4.8 uW a gate in all, about 0.2 mW idle for the 41 gates (Chaves-MPR Design Review, section 8, case A4). The first spare flop of each run on a chain also sees its scan data pin follow the flop before it under load.
- CI runs the scan flush on the placed layout, and `make signoff` also on the finished one.
- The release 1.1 RTL changes were compared with their release 1.0 forms by simulation and by the locked bench, not by a formal proof between the two RTL forms, because their registers differ.
- For a pixel that needs no read the queue entry's indices, weights and need are undefined, where release 1.0 held them at 0. Nothing reads them, as the review worked through (Chaves-MPR Design Review, section 6).
- Hold slack is +0.015 ns at the fast corner in R28. The flow pads only the ends that miss 30 ps, and the timing ECO stage, after it balances the bank leaves on sign-off's extraction, puts a delay cell on each end under 10 ps; a later macro clock takes hold margin from macro inputs driven from outside the bank. Many SRAM inputs carry a hold buffer (266 in R22), because the macro clock's lead over its bank registers (0.083 ns at the fast corner in R28) covers only part of the macro hold times.
- Setup margin at the slow corner is +0.916 ns in R28, with setup repaired to 0.4 ns at the tree and routing stages; trial layouts of earlier sources ended anywhere from +0.36 to +1.06 ns with a margin of 0.1 ns. The flow repairs against the cell Liberty that sign-off reads, the flow platform's copy, which is faster on this design than the kit's newer revision by about 0.29 ns (run R8).
- The `clk` tree spreads its arrivals by 0.673 ns at the slow corner in R28 (1.911 to 2.584 ns), against 0.661 ns in release 2.0, 0.70 ns in release 1.1 and 0.88 ns in release 1.2, from a bank's macro clock pins, which lead their bank registers as intended (Chaves-MPR Block Specification, section 9.1), to the bank register behind the deepest gated branch. The bank leaves are balanced three times, the last on sign-off's extraction in the ECO stage. Buffers at the `clk` pin hold the insertion at the pixel port registers to release 1.1's. `scan_en` timing in shift is given in the Chaves-MPR Integration Notes, section 9.3.
- The shifting queues and FIFOs clock every entry on each push. Full-load cell power still fell by 1.36 mW from release 1.0 to 1.1, but the parts of that change were not measured.
- The grid's Metal5 straps cross only the SRAM block. Across the logic the rails reach the TopMetal1 straps through stacked vias, because Metal5 straps there blocked those vias.
- The power figures come from a simulation without cell delays, so glitch power is not counted. The SRAM part is priced from the macro Liberty's fixed energies per access and per pin toggle.
- The timing ECO stage found nothing to repair on release 1.1's layout and on the release 2.0 candidate of R18, added 36 hold cells on the release 1.2 layout, changed three bank leaves and added one delay cell on release 2.0, and added one cell and resized one on R28's layout. Its setup branch has not run on a real miss.
- The repair inside the routing stage extracts with the layout tool's own extractor, which reads about 4% more capacitance than sign-off's; the timing ECO stage times the result with sign-off's extraction.
- The kit's extra DRC rules are left out of whole runs and run by `make drc-full` alone. Beside `make signoff` in one build folder it runs with make told to take the GDS as built (`make -o build/pnr/final.gds drc-full`), because two makes in one build folder collided on a content stamp (run record R13).
- The flow's layout results move by hundreds of cells between placements of nearly the same netlist (run records R12, R21 to R23 and R26 to R28), so the cell count is reproducible only for the same sources and thread counts.
- `make spare-trial` tries a metal-only use of one spare group, on one gate (the `pix0` group). Release 2.1 itself used the first gate of each plane group of the 2.0 layout.
- eqcheck took about ten cores at its peak whatever its thread count says. `tools/pixel_out_equivalence.sh` pins itself to four with `taskset`; the other calls (`tools/equivalence.sh`, sign-off's own) were not changed.
