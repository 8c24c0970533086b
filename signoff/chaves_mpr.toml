# ============================================================================
# chaves_mpr.toml
# Sign-off configuration of the chaves_mpr block
# ============================================================================

include = ["signoff/chaves_mpr.limits.toml", "signoff/chaves_mpr.feeds.toml"]
design  = "design.json"

# The RTL-to-netlist proof of the range root's squares ends on the prover's
# time-out. With twice the time-outs, 206 compare points of this netlist rest
# on random cycles instead of 229.
patience = 2

[files]
synth = "build/synth/chaves_mpr.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/chaves_mpr.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/chaves_mpr.sdc"]
vars = { MODE = "shift" }

# ----------------------------------------------------------------------------
# Scan port budgets outside shift
# ----------------------------------------------------------------------------

# The chains reach the scan ports in every mode, so functional mode gives them
# the same 40% share of their own clock as the tester gets in shift mode
[[timing.port]]
name      = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]",
             "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]"]
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name      = ["scan_in[7]", "scan_out[7]"]
modes     = ["func"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# ----------------------------------------------------------------------------
# Macros and inserted test logic
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
reason = "each reset pin is released through a two-flop reset synchroniser on each clock whose flops it clears"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "reg_rst_n"]
reason = "test_mode routes the reset pins straight to the flops while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port*req_level_q*"]
reason = "request level from the register port, taken by a two-flop synchroniser on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs*ack_q*"]
reason = "acknowledge level from the core, taken by a two-flop synchroniser on reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port*write_q*", "u_reg_port*addr_q*", "u_reg_port*wdata_q*"]
reason = "held from the request until the acknowledge, used only on the synchronised request edge"

[[crossing]]
scheme = "qualified"
from   = ["u_regs*read_data_q*"]
reason = "loaded before the acknowledge level rises, captured only on its synchronised edge"

[[crossing]]
scheme = "other"
from   = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
reason = "register port inputs are timed on reg_clk and reach clk only through the level handshake above"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload,cases=cases"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The extra rules take most of an hour on this die and a release leaves them
# out above 10,000 cells, so whole runs leave them out too
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# The make calls hold the damaged file with -o, because a content stamp that
# differs from the copied build would otherwise rebuild the layout over the
# fault. Above 3 GB of build folder, sign-off copies a large built file into
# a fault's copy only when the fault lists it under needs, so each fault lists
# the databases that it reads.

[[fault]]
name    = "one_plane_full_load"
build   = "for kind in cmd beats pix0 pix1; do cp tests/cases/workload.$kind tests/cases/one_plane.$kind; done"
command = "make check-power CHECK_THREADS=2"
says    = "limit 60%: FAIL"
needs   = ["build/pnr/final.odb"]

# A sign-off run's folder is copied without its ir results, so the copy runs
# its own ir check before the grid current is read
[[fault]]
name    = "grid_current_tenfold"
build   = "[ -d build/grid_ir/ir ] || signoff run signoff/chaves_mpr.toml --only ir -j 1 --out build/grid_ir > build/grid_ir.log; python3 tests/faults/scale_current.py build/grid_ir/ir/VDD.current.csv 10"
command = "[ -d build/grid_ir/ir ] || signoff run signoff/chaves_mpr.toml --only ir -j 1 --out build/grid_ir > build/grid_ir.log; make check-grid-current GRID_IR_DIR=build/grid_ir/ir"
says    = "in build/grid_ir/ir: FAIL"

# Without final.odb the check reads cts.odb, whose tree is removed. In the
# routed database the open clock net would stop the extraction before the
# tree is tested.
[[fault]]
name    = "clock_tree_missing"
build   = "rm build/pnr/final.odb; laypnr -threads 1 -no_splash -exit tests/faults/drop_clock_tree.tcl"
command = "make check-clock-tree CHECK_THREADS=1"
says    = "so no tree is built"
needs   = ["build/pnr/final.odb", "build/pnr/cts.odb"]

[[fault]]
name    = "pin_off_table"
build   = "laypnr -threads 1 -no_splash -exit tests/faults/move_pin.tcl"
command = "make -o build/pnr/placed.odb check-floorplan PNR_THREADS=1"
says    = "FAIL  pins:table"
needs   = ["build/pnr/placed.odb"]

[[fault]]
name    = "scan_flops_swapped"
build   = "laypnr -threads 1 -no_splash -exit tests/faults/swap_scan_flops.tcl"
command = "make -o build/pnr/placed.odb scan-flush PNR_THREADS=1 SCAN_THREADS=1"
says    = "scan_flush: chain 0 FAILED"
needs   = ["build/pnr/placed.odb"]

[[fault]]
name    = "walker_gates_bypassed"
build   = "python3 tests/faults/bypass_gates.py build/synth/chaves_mpr.v --module u_walker0."
command = "make -o build/synth/chaves_mpr.v check-gating CHECK_THREADS=1"
says    = "in build/synth/chaves_mpr.v: FAIL"

[[fault]]
name    = "stream_reset"
patch   = "tests/faults/stream_reset.patch"
command = "make check-xcheck"
says    = "xcheck: FAIL"

# The plane 0 spare group gone from the placed layout, its chain closed over it
[[fault]]
name    = "spare_group_removed"
build   = "laypnr -threads 1 -no_splash -exit tests/faults/remove_spare_group.tcl"
command = "make -o build/pnr/placed.odb check-floorplan PNR_THREADS=1"
says    = "FAIL  spares:groups"
needs   = ["build/pnr/placed.odb"]

# A spare clock gate with its test enable tied, so its flops no longer shift:
# the gate then passes the clock only while its hold flop holds a 1, and the
# chain through the group breaks in the flush of the finished netlist
[[fault]]
name    = "spare_enable_tied"
build   = "laypnr -threads 1 -no_splash -exit tests/faults/tie_spare_enable.tcl"
command = "make -o build/pnr/final.odb scan-flush-final PNR_THREADS=1 SCAN_THREADS=1"
says    = "scan_flush: chain 6 FAILED"
needs   = ["build/pnr/final.odb"]

# The hold flops of the plane 0 group's two spare clock gates crossed in the
# placed layout, so each gate takes GATE from a flop that the other clocks
[[fault]]
name    = "spare_hold_crossed"
build   = "laypnr -threads 1 -no_splash -exit tests/faults/cross_hold_flops.tcl"
command = "make -o build/pnr/placed.odb check-floorplan PNR_THREADS=1"
says    = "FAIL  spares:connections"
needs   = ["build/pnr/placed.odb"]

# One abstract pin 10 nm off its pin table position
[[fault]]
name    = "abstract_pin_moved"
build   = "sed -i 's/RECT  894.14 0 894.34 0.72 ;/RECT  894.15 0 894.35 0.72 ;/' build/views/chaves_mpr.lef"
command = "make -o build/views/chaves_mpr.lef check-pins"
says    = "lef_pins: beam_data[0] at bottom Metal2 894.2500"
needs   = ["build/views/chaves_mpr.lef"]
