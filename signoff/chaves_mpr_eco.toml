# ============================================================================
# chaves_mpr_eco.toml
# Sign-off configuration of the release 2.1 ECO
# ============================================================================

include = ["signoff/chaves_mpr.limits.toml", "signoff/chaves_mpr.feeds.toml"]
design  = "design_eco.json"

# As for release 2.0, the range root's squares need twice the time-outs
patience = 2

# The patched RTL's netlist, and the layout of the ECO on the 2.0 database
[files]
synth = "build/eco/synth/chaves_mpr.v"
def   = "build/eco/pnr/final.def"
gds   = "build/eco/pnr/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The finished 2.0 layout is the start. The change is made in the metal
# layers alone, with spare cells. No kept kind needs an exception: the two
# spare gates whose GATE moves keep their cells, places and sinks in the
# clock tree. Metal1 to Metal5 and Via1 to Via4 change, since the 2.0 wires
# of the nets whose pins change are taken away, so the frozen layers are
# the grid's and the two empty top layers.
[frozen]
start  = "build/pnr/final.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# The change's own targets on the frozen figures
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Twice the 108 nets that the patch connects (Chaves-MPR Block
# Specification, section 15.4)
[[goal]]
figure = "nets_rerouted"
max    = 216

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
reason = "each reset pin is released through its own two-flop reset synchroniser"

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

# The faults sit in the 2.1 database and its lists, on spares that the fix
# leaves free. Each lists the large built files that it reads, since sign-off
# copies them into a fault's copy only when listed. The make calls hold the
# damaged file with -o, so that its stamp does not rebuild it over the fault.

# One register more in the comparison's list than the patch makes: the patch
# stage stops before it changes anything
[[fault]]
name    = "patch_register_extra"
build   = "echo 'changed u_regs.read_data_q[1]$_DFF_P_' >> build/eco/changed_registers.txt"
command = "mkdir -p build/eco/fault && PNR_THREADS=1 PNR_NETLIST=build/eco/synth/chaves_mpr.v PNR_RESULTS=build/eco/fault ECO_BASE=build/pnr/final.odb ECO_REGISTERS=build/eco/changed_registers.txt laypnr -threads 1 -no_splash -exit flow/eco_patch.tcl"
says    = "eco_patch: the register comparison found"
needs   = ["build/pnr/final.odb"]

# The hold flops of the beam group's two spare gates crossed, so each gate
# takes GATE from a flop that the other clocks
[[fault]]
name    = "spare_hold_crossed"
build   = "FAULT_GROUP=beam FAULT_DB=build/eco/pnr/final.odb laypnr -threads 1 -no_splash -exit tests/faults/cross_hold_flops.tcl"
command = "make -o build/eco/pnr/final.odb VARIANT=eco check-floorplan PNR_THREADS=1"
says    = "FAIL  spares:connections"
needs   = ["build/eco/pnr/final.odb"]

# A used spare left off the list that the patch writes: the floorplan check
# then takes it for a free spare, whose inputs must be tied
[[fault]]
name    = "spare_used_unlisted"
build   = "sed -i '/^spare_pix0_xor2_0 /d' build/eco/pnr/spares_used.txt"
command = "make -o build/eco/pnr/final.odb VARIANT=eco check-floorplan PNR_THREADS=1"
says    = "FAIL  spares:connections"
needs   = ["build/eco/pnr/final.odb"]

# The second spare gate of the pix0 group, which the fix leaves free, with its
# test enable tied: its flops stop shifting and chain 6 breaks in the flush
# of the 2.1 netlist
[[fault]]
name    = "spare_enable_tied"
build   = "FAULT_GROUP=pix0 FAULT_GATE=1 FAULT_DB=build/eco/pnr/final.odb laypnr -threads 1 -no_splash -exit tests/faults/tie_spare_enable.tcl"
command = "make -o build/eco/pnr/final.odb VARIANT=eco scan-flush-final PNR_THREADS=1 SCAN_THREADS=1"
says    = "scan_flush: chain 6 FAILED"
needs   = ["build/eco/pnr/final.odb"]

# One standard cell moved by one track in the 2.1 stream: a base layer
# differs from 2.0
[[fault]]
name    = "mask_cell_moved"
build   = "$PYTHON_EXE tests/faults/move_gds_cell.py build/eco/pnr/final.gds build/eco/pnr/final.gds"
command = "make -o build/pnr/final.gds -o build/eco/pnr/final.gds VARIANT=eco check-masks"
says    = "base layers differ"
needs   = ["build/pnr/final.gds", "build/eco/pnr/final.gds"]
