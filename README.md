# Chaves-MPR

Chaves-MPR is the live-slice extractor of a matrix-probe ultrasound SoC. It keeps the latest 16 range samples of each of the 256 beams of a sparse volume in eight 512x16 two-port SRAMs, walks the pixels of up to two planes through Cartesian coordinates, maps each pixel back onto the beam grid and interpolates it trilinearly from its eight nearest samples. Each plane leaves on its own 16-bit AXI4-Stream. This repository takes the block `chaves_mpr` from RTL to a flat IHP SG13G2 layout at 117.5 MHz.

![Placed layout: eight SRAMs at the west end, logic to the east](runs/placed.png)

The design is **not signed off**. It has been synthesized and placed on its floorplan (run R3). Clock trees, routing, GDS and the whole sign-off run have not been done yet.

## Targets and results

The figures below come from commit 45cdad0 unless a row says otherwise. The runs are described in `runs/`.

| Target (statement of work) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, slow corner with 5% OCV | 8.51 ns | +0.937 ns worst setup slack, placed, ideal clocks | R3 | open until routed |
| Register-port clock | 20 ns | +7.818 ns, placed | R3 | open until routed |
| Scan shift clock | 40 ns | +19.929 ns, placed | R3 | open until routed |
| Hold uncertainty 50 ps, both corners | no violation | -0.503 ns at the slow corner with ideal clocks, SRAM address pins, no hold repair yet | R3 | open |
| Placed timing within 5% of the period | worse than -0.43 ns fails | +0.937 ns | R3 | met |
| Throughput, both planes | at least 995 pixels per kilocycle | 1000 | bench `workload` | met |
| Lone plane rate | at least QUEUE_DEPTH/16 = 0.5 | 0.615 | bench `lone_rate` | met |
| Grant-to-pixel latency | at most 13 cycles | 10 (RTL assertion), 13 from the completing beat | bench, all runs | met |
| Placed cells | about 31,000 | 31,518 logic cells after synthesis at QUEUE_DEPTH 8 | R2 | met |
| Flops behind clock gates | at least 90% | 97.0% | R1, synthesis report | met at synthesis |
| Outline and starting utilization | 4:1, 52% | 3,257.76 x 812.70 um, 52.1% | R3 | met |
| Pin sides, routing layers, grid layers | as specified | all floorplan checks pass | R3 | met at placement |
| Static IR drop per rail | 3% | not run | | open |
| Idle power over full load | at most 15% | not run | | open |
| One-plane power over full load | at most 60% | not run | | open |
| Sign-off | SIGNOFF PASS | lock, design, bench, coverage and mutants pass; the rest not run | `make bench` | open |

At commit 45cdad0 coverage is 100% of lines and 99.6% of branches, and the mutants check catches 27 of 30 mutants over all modules and 18 of 20 in control logic (bars 26 and 14). The five survivors are listed under Known weaknesses.

## Using the repository

The RTL is in `rtl/`, the testbench in `tb/`, the reference model and the generator of the test cases in `model/`, and the generated cases in `tests/cases/`. The specification, interface, review table and integration notes are in `doc/`. The constraints are in `constraints/`, the layout scripts in `flow/`, and the run records in `runs/`.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan and placement into `build/` |
| `make bench` | sign-off's lock, design, bench, coverage and mutants checks |
| `make early` | early sign-off of the constraints on the placed DEF |
| `make equivalence` | proof that the placed netlist equals the RTL |
| `make check-floorplan` | floorplan, pin, layer and scan targets of the placed design |
| `.ci/run` | the CI test: `make ci`, all of the above |

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions. Everything that names those tools is in `tools/`. The IHP SG13G2 kit is read from `$PDK_ROOT` and the flow platform's LEF and RC files from `$FLOW_HOME`.

## Closed and open

Closed: the specification and review table, the reference model and the testbench with eleven runs, the whole RTL at full size with QUEUE_DEPTH 8, the constraints of both modes, synthesis, the floorplan with the SRAM block, pin gaps and grid, scan flop replacement, and placement with timing inside the period.

Open: scan chain stitching and the shift flush test, clock trees, hold repair, routing, GDS, the whole sign-off run, the power figures of the three loads, IR drop and the grid current check. The RTL is not frozen yet.

## Known weaknesses

- Five mutants survive: plane 0's anchor following plane 1's mapped H (`mpr_arbiter`, `mapped_h0`), a clock inverted at one output FIFO entry's gate, the stream register waiting for `tready` before it loads (`mpr_pixel_out`, `~tvalid_q`), and the missing resets of two pipeline valid flops (`u_crossbar.corner_valid`, `u_arbiter.stage1_valid`), which the reset's own clock edges flush.
- The branch of `mpr_reset_sync` that selects the raw reset in test mode is never reached by the bench.
- The bench limit on the lone-plane rate assumes QUEUE_DEPTH 8, since the bench cannot read the parameter.
- Hold is not repaired, and every timing figure above uses ideal clocks and estimated wires.
- The synthesis tool's own report with ideal clocks reads -0.73 ns in the mapper's square root (R2), where its layout estimate and the placed timing meet the clock.
- The grid's Metal5 straps cross only the SRAM block. Across the logic, the rails reach the TopMetal1 straps through stacked vias, because Metal5 straps there blocked those vias.
