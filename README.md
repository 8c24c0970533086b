# Chaves-MPR

Chaves-MPR is the live-slice extractor of a matrix-probe ultrasound SoC. It keeps the latest 16 range samples of each of the 256 beams of a sparse volume in eight 512x16 two-port SRAMs, walks the pixels of up to two planes along arcs of constant range through Cartesian coordinates, maps each pixel back onto the beam grid and interpolates it trilinearly from its eight nearest samples. Each plane leaves on its own 16-bit AXI4-Stream. This repository takes the block `chaves_mpr` from RTL to a flat, routed IHP SG13G2 layout at 117.5 MHz.

![Routed layout: eight SRAMs at the west end, logic to the east](runs/final.png)

**Release 1.1 in progress.** Release 1.0 (commit 00e1d47) is the signed-off release until 1.1 is cut. Release 1.1 recovers cells at the same function: run R13 (`make all signoff` with `--record`, commit e75048b, fresh clone, empty build) ended with SIGNOFF PASS, 30 checks passed, every project script passed, 53,129 placed cells against R10's 58,678, and 0 markers with the kit's extra DRC rules. The release run R14 in a fresh clone of the release commit is open.

**Release 1.0, signed off.** Release 1.0 is commit 00e1d47. Run R11 rebuilt the block from a fresh clone of that commit with an empty build: `make signoff` ended with **SIGNOFF PASS** (31 checks passed, lock, faults and record included) and every one of the project's own scripts passed, and `signoff run --release` on the same build ended with SIGNOFF PASS at the release bars (31 checks passed, nothing open). Run R10 (`make all signoff` with `--record`, commit 55af5ca, the same sources) gave the same layout and wrote the record. Later commits change only documents and run records. `doc/release_notes.rst` lists what is delivered, what is signed off, the known weaknesses and what was run.

## Targets and results

The figures come from run R10, confirmed by R11: the sign-off run with extracted parasitics and 5% OCV at every corner, and the project's scripts on the same layout. The runs are described in `runs/`.

| Target (statement of work) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup in `func` | 8.51 ns | +0.639 ns slow, +2.677 typical, +3.461 fast | sign-off `slack` | met |
| Register-port clock, scan shift | 20 ns, 40 ns | met in both modes; `shift` +19.243 ns | sign-off `slack` | met |
| Hold, both modes, every corner | 50 ps uncertainty | +0.059 ns worst (fast corner) | sign-off `slack` | met |
| Port budgets, skew at port registers | 3.8, 3.4, 11 ns; 16 ns in `shift` | port-register skew 0.075 ns | sign-off `sdc`, `clocks` | met |
| Throughput, both planes | at least 995 pixels per kilocycle | 1000, and 1000 with unequal planes | bench `workload`, `lone_rate`; sign-off goals | met |
| Lone plane rate | one pixel per cycle with QUEUE_DEPTH from 8 | 1.000 at QUEUE_DEPTH 8 | bench `lone_rate` | met |
| Grant-to-pixel latency | at most 13 cycles | 10 (RTL assertion), 13 from the completing beat | bench | met |
| Placed cells | about 31,000 planned; corrected to about 48,000 (arc walkers) | 49,749 synthesized, 58,678 placed with clock trees, buffers and ties; locked ceiling 62,000 | sign-off `size` | planned size corrected |
| Flops behind clock gates | at least 90% | 97.4% | `make check-gating` | met |
| Full scan | every flop on a chain | 7,768 scan flops in 8 chains, all flushed | `make scan-flush` | met |
| Outline | fixed 3,565.92 x 892.08 um (4:1, 52% at freeze) | 3,565.92 x 892.08 um, 52.29% starting utilization, every pin at its table position | `make check-floorplan`, sign-off goals | met |
| Pin sides, layers, grid | as specified | all items pass | `make check-floorplan`, sign-off `routing` | met |
| Static IR drop per rail | 3% | 0.078% (0.94 mV), fed at the chip's TopMetal2 crossings | sign-off `ir` | met |
| Grid current | LEF DC limits | worst Via1 cut at 0.636 of the LEF's per-area limit | `make check-grid-current` | met |
| Idle power over full load | at most 15% | 11.0% cells alone, 7.2% with SRAMs | `make check-power` | met |
| One-plane power over full load | at most 60% | 42.3% cells alone, 47.6% with SRAMs | `make check-power` | met |
| No control output unknown after reset | none | none | `make check-xcheck` | met |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, 0 antenna violations; 0 markers with the kit's extra rules too | sign-off `drc`, `lvs`, `antenna`; `make drc-full` | met |
| Hand-off views | LEF, Liberty per mode and corner, SPEF, SDC, netlist, GDS | all 28 view checks pass, models within 2.2 ps of the flat block | `make check-views` | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed with the record (R11), 30 with the record written (R10) | R10, R11 | met |

Coverage is 100% of lines and branches, and the mutants check caught 27 of 30 mutants over all modules and 20 of 20 in control logic (bars 85% and 70%). Clock insertion delay of `clk` is 1.50 to 2.30 ns at the slow corner and 0.67 to 1.01 ns at the fast corner; `doc/integration.rst` gives every corner for chip integration.

The power of the three loads at the typical corner, from the bench activity on the routed netlist of R10 (specification, section 9.3), is given below. The activity comes from a simulation without cell delays, so glitch power is not counted.

| Load | Standard cells | SRAMs | Total | Share of full, cells alone | Share of full, with SRAMs | Limit |
|---|---|---|---|---|---|---|
| Full two-plane | 34.434 mW | 18.096 mW | 52.530 mW | reference | reference | |
| One plane at half rate, biplane off | 14.575 mW | 10.409 mW | 24.984 mW | 42.3% | 47.6% | 60% |
| Idle | 3.780 mW | 0.001 mW | 3.781 mW | 11.0% | 7.2% | 15% |

## Using the repository

The RTL is in `rtl/`, the testbench in `tb/`, the reference model and the generator of the test cases in `model/`, and the generated cases in `tests/cases/`. The specification, interface, review table and integration notes are in `doc/`. The constraints are in `constraints/`, the layout scripts in `flow/`, the project's own checks in `checks/`, and the run records in `runs/`.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, placement with scan chains, clock trees, routing, the ECO stage and GDS into `build/pnr/`, and the hand-off views into `build/views/` |
| `make signoff` | the whole sign-off run on the finished layout (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), then the floorplan check, the scan flush, the project checks, the views check and the equivalence proofs |
| `make bench` | sign-off's lock, design, bench, coverage and mutants checks |
| `make checks` | gating share, power of the three loads, four-state reset check, grid current, clock tree figures |
| `make views`, `make check-views` | the hand-off views, and their check at a wrapper top and against the flat block |
| `make drc-full` | sign-off's drc check alone with the kit's extra rules (about an hour) |
| `.ci/run` | the CI test: `make ci` (bench with coverage and mutants, placement, equivalence, scan flush, early sign-off, floorplan check) |

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions. Their commands and thread counts are set in `tools/tools.mk`. The layout scripts also call OpenROAD, for pictures and for the extraction that sign-off uses, and the planted faults in the sign-off configuration call the layout tool. The IHP SG13G2 kit is read from `$PDK_ROOT` and the flow platform's LEF and RC files from `$FLOW_HOME`.

## Closed and open

RTL freeze: the first full pass froze the RTL at commit 45cdad0, and the second review's findings moved the freeze to bba1bce. Two changes followed with a reason each. The grant assertion fired on a legal reset pulse between clock edges (a failing test), and was mended in f17898c; the netlist did not change. Sign-off's RTL-to-netlist check left 859 compare points on random cycles (its report), so the arc step's multiply-adds and the mapper's scale products are written as digit rows and carry-save trees in 55af5ca, with the same function.

Closed: the specification and review tables, the reference model and the testbench with twelve runs, the RTL at QUEUE_DEPTH 8 with arc walkers, constraints for both modes, synthesis, the fixed outline and pin table, scan, clock trees, routing, the ECO stage, GDS, the hand-off views with shift-mode timing and their checks, the whole sign-off run with SIGNOFF PASS and the planted faults of every project check, the power, gating, reset, grid current and clock tree scripts, and the equivalence of the synthesized and placed netlists with the RTL. `signoff/pending` is empty and has been removed.

Open:
- 228 of the 24,848 compare points of sign-off's RTL-to-netlist check rest on 20,000 random cycles instead of a proof (the range root's squares and the interpolator's products). The project's own equivalence check proves the synthesized netlist equal to the RTL at every output and SRAM pin, with `scan_en` held low, and sign-off's `equiv` proves the final netlist equal to the synthesized one register by register.
- The kit's density rules are not run, because fill is left to the chip.

## Known weaknesses

- Three mutants over all modules survive. Plane 0's anchor takes its mapped H only while plane 0 has no pixel queued or at the grant stage, which within a frame happens only before its first pixel leaves the mapper, while the writer is still in pair 0 and below every limit, so plane 1's H loading it changes nothing. In probes of all twelve runs a plane with an empty queue held at least 2 of its 13 credits, and the anchor never took its mapped H later than 14 cycles into a frame, so no directed case was found that reaches the state the mutant needs. The inverted gate makes output FIFO entry 10 capture the same pixel half a cycle earlier, and the entry is read no sooner than two edges after that, so no port can see it and only timing analysis would. Loading plane 0's head register while its queue is empty changes a register that is only read while the queue holds a pixel, so it costs clock power and changes nothing at any port. No bench assertion inside the design can catch them, because mutant runs drop the design's assertions and the bench sees only the ports.
- In test mode a reset pulse that spans no clock edge reaches the core unseen by any edge-sampled check, so the bench switches the assertions off for eight edges after such a pulse.
- The arc step's new form is proved equal to its own netlist, and it matched the previous RTL over 5 million random cycles; a formal comparison of the two RTL forms did not finish in 30 minutes. The mapper's new form is proved equal to the previous RTL.
- Setup margin at the slow corner is +0.639 ns. The flow now repairs against the cell Liberty that sign-off reads, the flow platform's copy, which is faster on this design than the kit's newer revision by about 0.29 ns (run R8); timed with the kit's own files the block would have less margin.
- The `clk` tree spreads its arrivals by 0.80 ns at the slow corner, with the macro clock pins one gate delay ahead of their bank registers. It is intended (specification, section 9.1), and chip-level flat timing should keep it in mind.
- The grid's Metal5 straps cross only the SRAM block. Across the logic the rails reach the TopMetal1 straps through stacked vias, because Metal5 straps there blocked those vias.
- The power figures come from a simulation without cell delays, so glitch power is not counted. The SRAM part is priced from the macro Liberty's fixed energies per access and per pin toggle, and the power tool's own macro figure (13.7 mW at full load against 18.1 mW counted) is not used.
- The ECO stage found nothing to repair on the release layout. Its hold branch was tested with a forced margin (run R8); its setup branch has not run on a real miss.
- The repair inside the routing stage extracts with the layout tool's own extractor, which reads about 4% more capacitance than sign-off's; the ECO stage times the result with sign-off's extraction.
- The kit's extra DRC rules are left out of whole runs and run by `make drc-full` alone.
