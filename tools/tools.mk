# ============================================================================
# tools.mk
# Tool commands and thread counts for the Makefile
# ============================================================================

# ----------------------------------------------------------------------------
# Thread counts
# ----------------------------------------------------------------------------

SYNTH_THREADS         := 4
PNR_THREADS           := 4
EQUIV_THREADS         := 4
SIGNOFF_THREADS       := 4
SIGNOFF_WHOLE_THREADS := 10

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

# Synthesis, driven by its own script
SYNTH_RUN     := gatesyn tools/synth.tcl

# Layout steps; each flow script is one session
PNR_RUN       := laypnr -threads $(PNR_THREADS) -no_splash -exit

# Hand-off views, one session a corner
VIEW_THREADS  := 2
VIEW_RUN      := laypnr -threads $(VIEW_THREADS) -no_splash -exit

# Layout commands of the tool's own, which the flow scripts call by proc
PNR_HOOKS     := tools/layout_hooks.tcl

# Equivalence of a netlist or layout database against the RTL
EQUIV_RUN     := bash tools/equivalence.sh

# Four-state simulator
SIM_RUN       := poppy

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------

# Folded into the content stamps, so that a new tool release reruns its steps
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -n 1)
PNR_VERSION   := $(shell laypnr --version 2>/dev/null | head -n 1)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -n 1)

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

CHECK_THREADS  := 2

# Layout database sessions of the checks
CHECK_PNR_RUN  := laypnr -threads $(CHECK_THREADS) -no_splash -exit

# Cell models from Liberty, for netlist simulation
CELL_MODEL_RUN := yosys -q

# Two-state netlist simulation with activity recording
VERILATE_RUN   := verilator
