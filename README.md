# Chaves-MPR

Chaves-MPR is the live-slice extractor of a matrix-probe ultrasound SoC. It keeps the latest 16 range samples of each of the 256 beams of a sparse volume in eight 512x16 two-port SRAMs, walks the pixels of up to two planes along arcs of constant range through Cartesian coordinates, maps each pixel back onto the beam grid and interpolates it trilinearly from its eight nearest samples. Each plane leaves on its own 16-bit AXI4-Stream. This repository takes the block `chaves_mpr` from RTL to a flat, routed IHP SG13G2 layout at 117.5 MHz.

![Routed layout of release 1.1: eight SRAMs at the west end, logic to the east](runs/final.png)

**Release 1.1, signed off.** Release 1.1 recovers the cells that did not serve the function, at the same function and targets, and gives chip integration a smaller block. Its release commit is 28b6154. Run R14 rebuilt the block from a fresh clone of that commit with an empty build: `make signoff` ended with **SIGNOFF PASS** (31 checks passed, lock, faults and record included) and every one of the project's own scripts passed, and `signoff run --release` on the same build ended with SIGNOFF PASS at the release bars (31 checks passed, nothing open). Run R13 (`make all signoff` with `--record`, commit e75048b, the same sources) built the same layout, byte for byte in its DEF, and wrote the record. Later commits change only documents and run records. The previous release, 1.0, is commit 00e1d47 and can still be rebuilt by checking it out. `doc/release_notes.rst` lists both releases.

## Targets and results

The figures come from run R13, confirmed by R14: the sign-off run with extracted parasitics and 5% OCV at every corner, and the project's scripts on the same layout. The runs are described in `runs/`.

| Target (statement of work) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup in `func` | 8.51 ns | +0.632 ns slow, +3.006 typical, +3.676 fast | sign-off `slack` | met |
| Register-port clock, scan shift | 20 ns, 40 ns | met in both modes; `shift` +18.872 ns, on the `scan_en` tree | sign-off `slack` | met |
| Hold, both modes, every corner | 50 ps uncertainty | +0.038 ns worst (fast corner) | sign-off `slack` | met |
| Port budgets, skew at port registers | 3.8, 3.4, 11 ns; 16 ns in `shift`, `scan_en` included | port-register skew 0.228 ns | sign-off `sdc`, `clocks` | met |
| Throughput, both planes | at least 995 pixels per kilocycle | 1000, and 1000 with unequal planes | bench `workload`, `lone_rate`; sign-off goals | met |
| Lone plane rate | one pixel per cycle with QUEUE_DEPTH from 8 | 1.000 at QUEUE_DEPTH 8 | bench `lone_rate` | met |
| Grant-to-pixel latency | at most 13 cycles | 10 (RTL assertion), 13 from the completing beat | bench | met |
| Placed cells | about 31,000 planned; corrected to about 48,000 (arc walkers); release 1.1 aims at 52,800 (10% under R10) | 47,576 synthesized, 53,129 placed (R10: 49,749 and 58,678); locked ceiling 62,000 | sign-off `size`, `placement` | aim missed by 329 cells (0.6%), see below |
| Flops behind clock gates | at least 90% | 97.8% | `make check-gating` | met |
| Full scan | every flop on a chain | 7,384 scan flops in 8 chains, all flushed | `make scan-flush` | met |
| Outline | 4:1, 52% starting utilization | 3,522.72 x 880.74 um, 52.16% starting utilization, every pin at its table position (1.0: 3,565.92 x 892.08 um) | `make check-floorplan`, sign-off goals | met |
| Pin sides, layers, grid | as specified | all items pass | `make check-floorplan`, sign-off `routing` | met |
| Static IR drop per rail | 3% | 0.079% (0.95 mV), fed at the chip's TopMetal2 crossings | sign-off `ir` | met |
| Grid current | LEF DC limits | worst Via1 cut at 0.703 of the LEF's per-area limit | `make check-grid-current` | met |
| Idle power over full load | at most 15% | 7.7% cells alone, 5.0% with SRAMs | `make check-power` | met |
| One-plane power over full load | at most 60% | 42.3% cells alone, 47.7% with SRAMs | `make check-power` | met |
| No control output unknown after reset | none | none | `make check-xcheck` | met |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, 0 antenna violations; 0 markers with the kit's extra rules too | sign-off `drc`, `lvs`, `antenna`; `make drc-full` | met |
| Hand-off views | LEF, Liberty per mode and corner, SPEF, SDC, netlist, GDS | all 28 view checks pass, models within 1.9 ps of the flat block; the `shift` views carry `scan_en`'s setup and hold arcs | `make check-views` | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed with the record (R14) and at the release bars, 30 with the record written (R13) | R13, R14 | met |

Coverage is 100% of lines and branches, and the mutants check caught 29 of 30 mutants over all modules and 20 of 20 in control logic (bars 85% and 70%). Sign-off's RTL-to-netlist check leaves 206 of 23,696 compare points on random cycles (R10: 228). Clock insertion delay of `clk` is 1.72 to 2.43 ns at the slow corner and 0.73 to 1.02 ns at the fast corner; `doc/integration.rst` gives every corner for chip integration.

The power of the three loads at the typical corner, from the bench activity on the routed netlist of R13 (Chaves-MPR Block Specification, section 9.3), is given below. The activity comes from a simulation without cell delays, so glitch power is not counted. Release 1.0 drew 34.434 mW in its standard cells at full load.

| Load | Standard cells | SRAMs | Total | Share of full, cells alone | Share of full, with SRAMs | Limit |
|---|---|---|---|---|---|---|
| Full two-plane | 33.074 mW | 18.096 mW | 51.169 mW | reference | reference | |
| One plane at half rate, biplane off | 13.983 mW | 10.409 mW | 24.392 mW | 42.3% | 47.7% | 60% |
| Idle | 2.533 mW | 0.001 mW | 2.535 mW | 7.7% | 5.0% | 15% |

### Cells of release 1.1

The layout's cells were counted by kind, each kind traced to its cause and fixed there (run record R12): the scan-enable and reset trees are built by place at the fanout limit, SRAM and reset ties are shared, the clock tree builder aims its leaves at 150 ps with `sg13g2_buf_4` and larger, and hold is repaired to 30 ps on the ends that miss it. The RTL lost the state that it held twice or wider than its bounds (Chaves-MPR Block Specification, section 5). The table below gives R10 against R13 by kind.

| Kind | R10 | R13 |
|---|---|---|
| Synthesized logic | 46,776 | 45,870 |
| Clock trees | 1,704 | 1,403 |
| Scan-enable tree | 1,517 | 1,075 |
| Reset trees | 267 | 234 |
| Hold buffers | 1,070 | 302 |
| Setup and design-repair cells | 5,050 | 3,102 |
| Port buffers, ties, antenna diodes | 2,302 | 1,151 |
| Placed cells | 58,678 | 53,129 |

The aim of 52,800 placed cells was missed by three attempts: the layout's own cells at their causes (58,678 to 56,150 on the 1.0 netlist), the RTL (to 53,166) and the outline with a placement density of 0.7 (to 53,129). What remains above the synthesized logic is at or near the least that the fanout limit of 8 allows for the scan-enable tree, the reset ties and the clock trees, plus about 3,100 repair cells, two thirds of them on the fanout of the multiply-add operands. Further cells would have to come from the architecture (run record R12).

## Using the repository

The RTL is in `rtl/`, the testbench in `tb/`, the reference model and the generator of the test cases in `model/`, and the generated cases in `tests/cases/`. The testbench and its cases are locked with the sign-off limits. The specification, interface, review table and integration notes are in `doc/`. The constraints are in `constraints/`, the layout scripts in `flow/`, the project's own checks in `checks/`, and the run records in `runs/`.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, placement with scan chains, clock trees, routing, the ECO stage and GDS into `build/pnr/`, and the hand-off views into `build/views/` |
| `make signoff` | the whole sign-off run on the finished layout (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), then the floorplan check, the scan flush, the project checks, the views check and the equivalence proofs |
| `make bench` | sign-off's lock, design, bench, coverage and mutants checks |
| `make checks` | gating share, power of the three loads, four-state reset check, grid current, clock tree figures |
| `make views`, `make check-views` | the hand-off views, and their check at a wrapper top and against the flat block |
| `make units`, `make cell-kinds` | the cells of each unit from a synthesis with the hierarchy kept, and the cells of the finished layout by kind |
| `make drc-full` | sign-off's drc check alone with the kit's extra rules (about 45 minutes) |
| `.ci/run` | the CI test: `make ci` (bench with coverage and mutants, placement, equivalence, scan flush, early sign-off, floorplan check) |

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions. Their commands and thread counts are set in `tools/tools.mk`. The layout scripts also call OpenROAD, for pictures and for the extraction that sign-off uses, and the planted faults in the sign-off configuration call the layout tool. The IHP SG13G2 kit is read from `$PDK_ROOT` and the flow platform's LEF and RC files from `$FLOW_HOME`.

## Closed and open

RTL freeze: the first full pass froze the RTL at commit 45cdad0, and the second review's findings moved the freeze to bba1bce. Release 1.0 added two changes with a reason each (f17898c, a failing reset-pulse test; 55af5ca, 859 compare points of sign-off's RTL check on random cycles). Release 1.1 changed the RTL in d4a8e9a for the cells that the sign-off `size` figures and the layout's count by kind showed (run record R12), at the same function: the locked testbench passes, and the changes were reviewed against the plan (Chaves-MPR Design Review, section 6), with no case failing.

Closed: the specification and review tables, the reference model and the locked testbench with twelve runs, the RTL at QUEUE_DEPTH 8 with arc walkers, constraints for both modes with `scan_en` timed in shift, synthesis, the outline derived again at 52% and its pin table, scan, clock trees, routing, the ECO stage, GDS, the hand-off views with `scan_en`'s shift arcs and their checks, the whole sign-off run and the release run with SIGNOFF PASS and the planted faults of every project check (R13, R14), the power, gating, reset, grid current and clock tree scripts, the count of the layout's cells by kind, and the equivalence of the synthesized and placed netlists with the RTL. `tb/pending` and `signoff/pending` are not needed, because nothing fails.

Open:
- The aim of 52,800 placed cells, missed by 329 cells after three attempts (above and run record R12).
- 206 of the 23,696 compare points of sign-off's RTL-to-netlist check rest on 20,000 random cycles instead of a proof (the range root's squares and the interpolator's products), with the sign-off configuration's patience at 2; at 1 the 1.1 netlist leaves 229. The project's own equivalence check proves the synthesized netlist equal to the RTL at every output and SRAM pin, with `scan_en` held low, and sign-off's `equiv` proves the final netlist equal to the synthesized one register by register.
- The kit's density rules are not run, because fill is left to the chip.

## Known weaknesses

- One mutant over all modules survives. Plane 0's anchor takes its mapped H only while plane 0 has no pixel queued or at the grant stage, which within a frame happens only before its first pixel leaves the mapper, while the writer is still in pair 0 and below every limit, so plane 1's H loading it changes nothing. In probes of all twelve runs a plane with an empty queue held at least 2 of its 13 credits, and the anchor never took its mapped H later than 14 cycles into a frame, so no directed case was found that reaches the state the mutant needs; the bench cannot change. Release 1.0's other two survivors are gone or not drawn: the per-entry FIFO clock gates no longer exist, and the draw of R13 did not take the queue's head load.
- The release 1.1 RTL changes were compared with their release 1.0 forms by simulation (the mapper over 2.2 million pixels, the arc step over 400,000 steps, the queues and FIFO over 2 million cycles each) and by the locked bench, not by a formal proof between the two RTL forms, because their registers differ.
- For a pixel that needs no read the queue entry's indices, weights and need are now undefined, where release 1.0 held them at 0. Nothing reads them, as the review worked through (Chaves-MPR Design Review, section 6).
- Hold slack is +0.038 ns at the fast corner, at an SRAM data input, because the flow now pads only the ends that miss 30 ps. The ECO stage checks 10 ps on sign-off's extraction.
- About 250 SRAM inputs carry a hold buffer, because the macro clock's lead over its bank registers (0.065 ns at the fast corner) covers only part of the macro hold times.
- In test mode a reset pulse that spans no clock edge reaches the core unseen by any edge-sampled check, so the bench switches the assertions off for eight edges after such a pulse.
- Setup margin at the slow corner is +0.632 ns. The flow repairs against the cell Liberty that sign-off reads, the flow platform's copy, which is faster on this design than the kit's newer revision by about 0.29 ns (run R8); timed with the kit's own files the block would have less margin.
- The `clk` tree spreads its arrivals by 0.70 ns at the slow corner, with the macro clock pins one gate delay ahead of their bank registers. It is intended (Chaves-MPR Block Specification, section 9.1), and chip-level flat timing should keep it in mind. `scan_en` must be held 1.33 ns past the `clk` edge at its pin at the slow corner in shift, because its tree is shorter than the clock insertion (Chaves-MPR Integration Notes, section 9.3).
- The shifting queues and FIFOs clock every entry on each push. Full-load cell power still fell by 1.36 mW against release 1.0, but the parts of that change were not measured.
- The grid's Metal5 straps cross only the SRAM block. Across the logic the rails reach the TopMetal1 straps through stacked vias, because Metal5 straps there blocked those vias.
- The power figures come from a simulation without cell delays, so glitch power is not counted. The SRAM part is priced from the macro Liberty's fixed energies per access and per pin toggle, and the power tool's own macro figure (13.7 mW at full load against 18.1 mW counted) is not used.
- The ECO stage found nothing to repair on the release layout. Its hold branch was tested with a forced margin (run R8); its setup branch has not run on a real miss.
- The repair inside the routing stage extracts with the layout tool's own extractor, which reads about 4% more capacitance than sign-off's; the ECO stage times the result with sign-off's extraction.
- The kit's extra DRC rules are left out of whole runs and run by `make drc-full` alone. Run beside a sign-off run in one build folder, its first start collided with the other make on a content stamp (run record R13).
- The flow's layout results move by about 300 cells between placements of nearly the same netlist (run record R12), so the cell count is reproducible only for the same sources and thread counts.
