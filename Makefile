# ============================================================================
# Makefile
# Build and check targets of the chaves_mpr block
# ============================================================================

include tools/tools.mk

SHELL         := /bin/bash
.SHELLFLAGS   := -euo pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

TOP           := chaves_mpr
SDC           := constraints/$(TOP).sdc

# Release 2.1 is a metal-only ECO on the finished 2.0 layout. VARIANT=eco
# builds and checks it in build/eco from the patched copy of the sources that
# eco/ carries, with the finished 2.0 layout as its base.
VARIANT       ?= base

ifeq ($(VARIANT),eco)
BUILD         := build/eco
ECO_SOURCE    := $(BUILD)/src
RTL_DIR       := $(ECO_SOURCE)/rtl
SIGNOFF       := signoff/$(TOP)_eco.toml
SIGNOFF_NAME  := $(TOP)_eco
BENCH_FILE    := $(ECO_SOURCE)/tb/$(TOP)_tb.sv
CASE_DIR      := $(ECO_SOURCE)/tests/cases
BENCH_ARGS    := --plusarg +cases=$(CASE_DIR)
else
BUILD         := build
RTL_DIR       := rtl
SIGNOFF       := signoff/$(TOP).toml
SIGNOFF_NAME  := $(TOP)
BENCH_FILE    := tb/$(TOP)_tb.sv
CASE_DIR      := tests/cases
BENCH_ARGS    :=
endif

# The ECO's copy holds the same files as rtl/, once the patches are applied
RTL           := $(addprefix $(RTL_DIR)/,$(notdir $(sort $(wildcard rtl/*.v))))

SYNTH_DIR     := $(BUILD)/synth
PNR_DIR       := $(BUILD)/pnr
EQUIV_DIR     := $(BUILD)/equivalence
STAMPS        := $(BUILD)/stamps

NETLIST       := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_DB  := $(PNR_DIR)/floorplan.odb
PLACED_DB     := $(PNR_DIR)/placed.odb
PLACED_DEF    := $(PNR_DIR)/placed.def
EQUIV_PASS    := $(EQUIV_DIR)/passed
CTS_DB        := $(PNR_DIR)/cts.odb
ROUTED_DB     := $(PNR_DIR)/route.odb
ECO_DB        := $(PNR_DIR)/eco.odb
FINAL_DB      := $(PNR_DIR)/final.odb
FINAL_DEF     := $(PNR_DIR)/final.def
FINAL_GDS     := $(PNR_DIR)/final.gds

# The checks of placement and scan read the placed layout, and in the ECO
# the finished 2.1 layout, which is the only one that it has
ifeq ($(VARIANT),eco)
CHECKED_DB    := $(FINAL_DB)
else
CHECKED_DB    := $(PLACED_DB)
endif

FLOORPLAN_SCRIPTS := flow/config.tcl flow/floorplan.tcl flow/scan_replace.tcl constraints/pins.csv $(PNR_HOOKS)
PLACE_SCRIPTS     := flow/config.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(PNR_HOOKS)
CTS_SCRIPTS       := flow/config.tcl flow/stage_report.tcl flow/cts.tcl flow/spares.tcl
ROUTE_SCRIPTS     := flow/config.tcl flow/stage_report.tcl flow/route.tcl $(PNR_HOOKS)
ECO_SCRIPTS       := flow/config.tcl flow/stage_report.tcl flow/eco.tcl
FINISH_SCRIPTS    := flow/config.tcl flow/stage_report.tcl flow/finish.tcl flow/stream_gds.py
PATCH_SCRIPTS     := flow/config.tcl flow/stage_report.tcl flow/eco_patch.tcl flow/stream_gds.py

# The layout scripts read their inputs from the environment. They read the
# constraints in the flow mode, with scan_en and test_mode left free.
FLOW_ENV := PNR_THREADS=$(PNR_THREADS) PNR_NETLIST=$(NETLIST) PNR_SDC=$(SDC) PNR_HOOKS=$(PNR_HOOKS) \
            PNR_RESULTS=$(PNR_DIR) MODE=flow

.PHONY: all synth floorplan place cts route eco finish equivalence early bench check-floorplan ci clean FORCE

ifeq ($(VARIANT),eco)
all: finish views
else
all: finish views
	$(MAKE) --no-print-directory VARIANT=eco all
endif

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call stamp,NAME,FILES,TEXT) renews build/stamps/NAME.sum only when the
# digest of the files and the text changes, so a step reruns on new content
# and not on a new date
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $(STAMPS)/$(1).new
	@cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sum || mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sum
	@rm -f $(STAMPS)/$(1).new
endef

ifeq ($(VARIANT),eco)
$(STAMPS)/synth.sum: $(ECO_SOURCE)/applied FORCE
else
$(STAMPS)/synth.sum: FORCE
endif
	$(call stamp,synth,$(RTL) $(SDC) tools/synth.tcl,$(SYNTH_VERSION))

ifeq ($(VARIANT),base)
$(STAMPS)/floorplan.sum: $(NETLIST) FORCE
	$(call stamp,floorplan,$(NETLIST) $(SDC) $(FLOORPLAN_SCRIPTS),$(PNR_VERSION))

$(STAMPS)/place.sum: $(FLOORPLAN_DB) FORCE
	$(call stamp,place,$(FLOORPLAN_DB) $(SDC) $(PLACE_SCRIPTS),$(PNR_VERSION))

$(STAMPS)/cts.sum: $(PLACED_DB) FORCE
	$(call stamp,cts,$(PLACED_DB) $(SDC) $(CTS_SCRIPTS),$(PNR_VERSION))

$(STAMPS)/route.sum: $(CTS_DB) FORCE
	$(call stamp,route,$(CTS_DB) $(SDC) $(ROUTE_SCRIPTS),$(PNR_VERSION))

$(STAMPS)/eco.sum: $(ROUTED_DB) FORCE
	$(call stamp,eco,$(ROUTED_DB) $(SDC) $(ECO_SCRIPTS),$(PNR_VERSION))

$(STAMPS)/finish.sum: $(ECO_DB) FORCE
	$(call stamp,finish,$(ECO_DB) $(SDC) $(FINISH_SCRIPTS),$(PNR_VERSION))
endif

$(STAMPS)/equivalence.sum: $(CHECKED_DB) FORCE
	$(call stamp,equivalence,$(CHECKED_DB) $(NETLIST) $(RTL) tools/equivalence.sh,$(SYNTH_VERSION) $(PNR_VERSION) $(EQUIV_VERSION))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DIR=$(SYNTH_DIR) SDC_FILE=$(SDC) RTL_FILES='$(RTL)' \
	    $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/summary.txt

# Cells of each unit, from a synthesis with the hierarchy kept
UNIT_DIR := build/units

.PHONY: units

units:
	@mkdir -p $(UNIT_DIR)
	SYNTH_THREADS=$(SYNTH_THREADS) UNIT_DIR=$(UNIT_DIR) SDC_FILE=$(SDC) \
	    gatesyn tools/unit_cells.tcl > $(UNIT_DIR)/units.log 2>&1 || { tail -n 20 $(UNIT_DIR)/units.log; exit 1; }
	python3 tools/unit_cells.py $(UNIT_DIR)/units.txt | tee $(UNIT_DIR)/table.txt

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

ifeq ($(VARIANT),base)
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sum
	@mkdir -p $(PNR_DIR)
	$(FLOW_ENV) $(PNR_RUN) -log $(PNR_DIR)/floorplan.log flow/floorplan.tcl > /dev/null \
	    || { tail -n 20 $(PNR_DIR)/floorplan.log; exit 1; }

place: $(PLACED_DB)

$(PLACED_DEF): $(PLACED_DB)

$(PLACED_DB): $(STAMPS)/place.sum
	$(FLOW_ENV) $(PNR_RUN) -log $(PNR_DIR)/place.log flow/place.tcl > /dev/null \
	    || { tail -n 20 $(PNR_DIR)/place.log; exit 1; }

# ----------------------------------------------------------------------------
# Clock trees, routing and the finished layout
# ----------------------------------------------------------------------------

cts: $(CTS_DB)

$(CTS_DB): $(STAMPS)/cts.sum
	$(FLOW_ENV) $(PNR_RUN) -log $(PNR_DIR)/cts.log flow/cts.tcl > /dev/null \
	    || { tail -n 20 $(PNR_DIR)/cts.log; exit 1; }
	@cat $(PNR_DIR)/cts_summary.txt

route: $(ROUTED_DB)

$(ROUTED_DB): $(STAMPS)/route.sum
	$(FLOW_ENV) $(PNR_RUN) -log $(PNR_DIR)/route.log flow/route.tcl > /dev/null \
	    || { tail -n 20 $(PNR_DIR)/route.log; exit 1; }
	@cat $(PNR_DIR)/route_summary.txt

# Repair on sign-off's parasitics. With nothing to repair, eco.odb is a copy
# of route.odb.
eco: $(ECO_DB)

$(ECO_DB): $(STAMPS)/eco.sum
	$(FLOW_ENV) $(PNR_RUN) -log $(PNR_DIR)/eco.log flow/eco.tcl > /dev/null \
	    || { tail -n 20 $(PNR_DIR)/eco.log; exit 1; }
	@cat $(PNR_DIR)/eco_summary.txt

# The database, DEF and GDS come from one run
finish: $(FINAL_GDS)

$(FINAL_DB) $(FINAL_DEF): $(FINAL_GDS)

$(FINAL_GDS): $(STAMPS)/finish.sum
	$(FLOW_ENV) $(PNR_RUN) -log $(PNR_DIR)/finish.log flow/finish.tcl > /dev/null \
	    || { tail -n 20 $(PNR_DIR)/finish.log; exit 1; }
	@cat $(PNR_DIR)/finish_summary.txt
endif

# ----------------------------------------------------------------------------
# Release 2.1 ECO on the finished 2.0 layout
# ----------------------------------------------------------------------------

ifeq ($(VARIANT),eco)
BASE_NETLIST := build/synth/$(TOP).v
BASE_FINAL   := build/pnr/final.odb
BASE_DEF     := build/pnr/final.def
BASE_GDS     := build/pnr/final.gds
BASE_LEF     := build/views/$(TOP).lef
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_COPIED   := $(sort $(wildcard rtl/*.v tb/* tests/cases/* model/*.py))
CHANGED      := $(BUILD)/changed_registers.txt
SPARES_USED  := $(PNR_DIR)/spares_used.txt

# The base layout comes from the frozen sources, by their own rules
$(BASE_NETLIST) $(BASE_FINAL) $(BASE_DEF) $(BASE_GDS) $(BASE_LEF): FORCE
	$(MAKE) --no-print-directory VARIANT=base $@

$(STAMPS)/source.sum: FORCE
	$(call stamp,source,$(ECO_COPIED) $(ECO_PATCHES),patch)

# A fresh copy of the frozen sources with every patch of eco/ applied
$(ECO_SOURCE)/applied: $(STAMPS)/source.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb model $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch; done
	@touch $@

.PHONY: eco-source bench-v7-base

eco-source: $(ECO_SOURCE)/applied

# The bench of the ECO reads the patched copy
bench: $(ECO_SOURCE)/applied

# The frame count part of the patched bench and cases, run alone on the
# release 2.0 RTL in rtl/. That RTL clears bit 16 of LINES_OUT early
# (Chaves-MPR Design Review, finding V7), so the target passes only when the
# run fails, and fails on that bit alone.
V7_DIR     := $(BUILD)/bench_v7_base
V7_THREADS := 4
V7_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
V7_MODELS  := checks/power_cells.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
V7_BIT16   := ^BENCH FAIL lone_rate: cycle [0-9]+: read 111: .* \(bits 00010000 differ\)$$

bench-v7-base: $(ECO_SOURCE)/applied
	@rm -rf $(V7_DIR)
	@mkdir -p $(V7_DIR)
	$(VERILATE_RUN) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -j $(V7_THREADS) \
	    --Mdir $(V7_DIR)/obj --top-module $(TOP)_tb -o bench \
	    $(V7_MODELS) $(sort $(wildcard rtl/*.v)) $(BENCH_FILE) > $(V7_DIR)/build.log 2>&1 \
	    || { tail -n 20 $(V7_DIR)/build.log; echo "bench_v7_base: FAIL, the bench did not build"; exit 1; }
	$(V7_DIR)/obj/bench +test=lone_rate +cases=$(CASE_DIR) +part_only +period_ns=$(V7_PERIOD) \
	    > $(V7_DIR)/run.log 2>&1 || true
	@grep -E '$(V7_BIT16)' $(V7_DIR)/run.log || true
	@bit16=$$(grep -cE '$(V7_BIT16)' $(V7_DIR)/run.log || true); \
	other=$$(grep '^BENCH FAIL' $(V7_DIR)/run.log | grep -vE '$(V7_BIT16)' \
	    | grep -vcE '^BENCH FAIL lone_rate: [0-9]+ errors$$' || true); \
	if grep -q '^BENCH PASS' $(V7_DIR)/run.log || ! grep -q '^part of lone_rate' $(V7_DIR)/run.log; then \
	    echo "bench_v7_base: FAIL, the part did not run or passed on release 2.0"; exit 1; fi; \
	if [ "$$other" -ne 0 ]; then \
	    grep '^BENCH FAIL' $(V7_DIR)/run.log | grep -vE '$(V7_BIT16)'; \
	    echo "bench_v7_base: FAIL, $$other failure lines not on bit 16"; exit 1; fi; \
	if [ "$$bit16" -eq 0 ]; then echo "bench_v7_base: FAIL, no failure on bit 16"; exit 1; fi; \
	echo "bench_v7_base: pass, release 2.0 fails $$bit16 reads on bit 16 of LINES_OUT and nothing else"

$(STAMPS)/changed.sum: $(NETLIST) $(BASE_NETLIST) FORCE
	$(call stamp,changed,$(NETLIST) $(BASE_NETLIST) tools/eco_compare.py,$(EQUIV_VERSION))

# Registers whose next state the change alters, by a register-by-register
# comparison of the two netlists
$(CHANGED): $(STAMPS)/changed.sum
	python3 tools/eco_compare.py --new $(NETLIST) --base $(BASE_NETLIST) \
	    --work $(BUILD)/compare --out $@ --threads $(EQUIV_THREADS)

$(STAMPS)/patch.sum: $(BASE_FINAL) $(BASE_DEF) $(CHANGED) FORCE
	$(call stamp,patch,$(BASE_FINAL) $(CHANGED) $(NETLIST) $(SDC) $(PATCH_SCRIPTS),$(PNR_VERSION))

# The patch works on a copy of the finished 2.0 database, after 2.0's timing
# ECO stage, and writes the finished 2.1 database, DEF and GDS
finish: $(FINAL_GDS)

$(FINAL_DB) $(FINAL_DEF) $(SPARES_USED): $(FINAL_GDS)

$(FINAL_GDS): $(STAMPS)/patch.sum
	@mkdir -p $(PNR_DIR)/base
	cp $(BASE_FINAL) build/pnr/scan_order.txt build/pnr/scan_chains.txt $(PNR_DIR)/base/
	cp build/pnr/scan_chains.txt build/pnr/scan_order.txt $(PNR_DIR)/
	sha256sum $(BASE_FINAL) $(BASE_DEF) > $(PNR_DIR)/base/digests.txt
	$(FLOW_ENV) ECO_BASE=$(PNR_DIR)/base/final.odb ECO_REGISTERS=$(CHANGED) \
	    $(PNR_RUN) -log $(PNR_DIR)/patch.log flow/eco_patch.tcl > /dev/null \
	    || { tail -n 20 $(PNR_DIR)/patch.log; exit 1; }
	python3 tools/def_rerouted.py --base $(BASE_DEF) --new $(PNR_DIR)/final.def --out $(PNR_DIR)/rerouted.txt
	@cat $(PNR_DIR)/patch_summary.txt

.PHONY: check-masks

# Layers that differ between the 2.0 and 2.1 streams. A metal-only ECO may
# change only the metal stack, so any other layer that differs fails here.
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASKS_FILE := $(BUILD)/checks/masks.txt

check-masks: $(BASE_GDS) $(FINAL_GDS)
	@mkdir -p $(dir $(MASKS_FILE))
	@rm -f $(MASKS_FILE)
	$${PYTHON_EXE:-python3} tools/gds_layers.py --layers $(KIT_LAYERS) --out $(MASKS_FILE) $(BASE_GDS) $(FINAL_GDS)
else
.PHONY: check-masks

check-masks:
	@echo "check-masks: FAIL, the 2.0 and 2.1 streams are compared with VARIANT=eco"; exit 1
endif

.PHONY: spare-picture

# The spare cells over the finished layout
spare-picture: $(FINAL_DEF)
	$${PYTHON_EXE:-python3} tools/eco_picture.py --match '^spare_' --def $(FINAL_DEF) \
	    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef \
	    --out $(PNR_DIR)/spare_cells.png

.PHONY: eco-picture

# The spare cells that release 2.1 uses, over its finished layout
ifeq ($(VARIANT),eco)
eco-picture: $(FINAL_DEF) $(SPARES_USED)
	$${PYTHON_EXE:-python3} tools/eco_picture.py \
	    --match "^($$(grep -v '^#' $(SPARES_USED) | cut -d' ' -f1 | paste -sd'|'))$$" --def $(FINAL_DEF) \
	    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef \
	    --out $(PNR_DIR)/eco_spares.png
endif

.PHONY: spare-trial

# The ECO uses a spare gate of each plane group, so its trial takes the beam
# group, which the fix leaves free
ifeq ($(VARIANT),eco)
TRIAL_GROUP ?= beam
else
TRIAL_GROUP ?= pix0
endif

# A metal-only use of a spare group on a copy of the finished layout: the
# first gate of a group opened by a spare inverter (TRIAL_GROUP, default pix0)
spare-trial: $(FINAL_DB)
	@mkdir -p $(CHECK_DIR)/spare_trial
	PNR_RESULTS=$(PNR_DIR) TRIAL_GROUP=$(TRIAL_GROUP) TRIAL_OUT=$(CHECK_DIR)/spare_trial $(PNR_RUN) -log $(CHECK_DIR)/spare_trial/trial.log tools/spare_trial.tcl > $(CHECK_DIR)/spare_trial/trial.out 2>&1 \
	    || { grep '^spare_trial:' $(CHECK_DIR)/spare_trial/trial.out; tail -n 5 $(CHECK_DIR)/spare_trial/trial.out; exit 1; }
	@grep '^spare_trial:' $(CHECK_DIR)/spare_trial/trial.out

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_DIR     := $(BUILD)/views
VIEW_MODES    := func shift
VIEW_CORNERS  := slow typ fast
VIEW_SESSIONS := $(foreach mode,$(VIEW_MODES),$(addprefix $(mode)_,$(VIEW_CORNERS)))
VIEW_SCRIPTS  := flow/config.tcl flow/stage_report.tcl flow/views.tcl constraints/views.sdc $(SDC) $(PNR_HOOKS)
VIEW_STAMPS   := $(VIEW_SESSIONS:%=$(STAMPS)/views_%.sum)
VIEW_LIBS     := $(VIEW_SESSIONS:%=$(VIEWS_DIR)/$(TOP)_%.lib)
SHIFT_LIBS    := $(filter $(VIEWS_DIR)/$(TOP)_shift_%,$(VIEW_LIBS))
VIEW_SPEFS    := $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.spef)
VIEW_SDCS     := $(VIEW_MODES:%=$(VIEWS_DIR)/$(TOP)_%.sdc)
VIEW_SHARED   := $(addprefix $(VIEWS_DIR)/$(TOP),.lef .v)
VIEW_GDS      := $(VIEWS_DIR)/$(TOP).gds
VIEW_FILES    := $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_SHARED) $(VIEW_GDS)

.PHONY: views check-views

views: $(VIEW_FILES)

$(VIEW_STAMPS): $(STAMPS)/views_%.sum: $(FINAL_DB) FORCE
	$(call stamp,views_$*,$(FINAL_DB) $(VIEW_SCRIPTS),$(PNR_VERSION) $*)

# One session for each mode and corner. The func session of a corner writes
# its SPEF before its Liberty, and the shift session reads that SPEF. The slow
# sessions write their mode's SDC, and the func one the abstract and netlist.
$(VIEW_SPEFS): $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/$(TOP)_func_%.lib

$(VIEW_SDCS): $(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/$(TOP)_%_slow.lib

$(VIEW_SHARED): $(VIEWS_DIR)/$(TOP)_func_slow.lib

$(SHIFT_LIBS): $(VIEWS_DIR)/$(TOP)_shift_%.lib: $(VIEWS_DIR)/$(TOP)_%.spef

$(VIEW_LIBS): $(VIEWS_DIR)/$(TOP)_%.lib: $(STAMPS)/views_%.sum
	@mkdir -p $(VIEWS_DIR)
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEW_RESULTS=$(VIEWS_DIR) \
	    PNR_RESULTS=$(PNR_DIR) PNR_THREADS=$(VIEW_THREADS) \
	    $(VIEW_RUN) -log $(VIEWS_DIR)/$*.log flow/views.tcl > /dev/null \
	    || { tail -n 20 $(VIEWS_DIR)/$*.log; exit 1; }
	@grep '^views:' $(VIEWS_DIR)/$*.log

$(VIEW_GDS): $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The views read back at a wrapper top, the abstract against the floorplan,
# and the port timing of each Liberty view against the flat routed block
VIEW_CHECK_DIR := $(BUILD)/checks/views

check-views: $(VIEW_FILES)
	CHECK_PNR_RUN='$(CHECK_PNR_RUN)' python3 checks/views.py --views $(VIEWS_DIR) \
	    --pnr-dir $(PNR_DIR) --work $(VIEW_CHECK_DIR)


# The abstract against the pin table and the hand-off outline. The outline is
# a figure of its own here, not taken from the flow's settings.
PIN_TABLE := constraints/pins.csv
OUTLINE   := 3522.72 880.74

.PHONY: check-pins

check-pins: $(VIEWS_DIR)/$(TOP).lef
	python3 checks/lef_pins.py --table $(PIN_TABLE) --die $(OUTLINE) $(VIEWS_DIR)/$(TOP).lef

.PHONY: check-lef

# The 2.1 abstract equals the 2.0 one, line for line, once the writer's
# header comments are left out
ifeq ($(VARIANT),eco)
check-lef: $(VIEWS_DIR)/$(TOP).lef $(BASE_LEF)
	@diff <(grep -v '^#' $(BASE_LEF)) <(grep -v '^#' $(VIEWS_DIR)/$(TOP).lef) > $(BUILD)/lef.diff \
	    || { head -n 20 $(BUILD)/lef.diff; echo "check_lef: FAIL, $(VIEWS_DIR)/$(TOP).lef differs from $(BASE_LEF)"; exit 1; }
	@echo "check_lef: pass, $(VIEWS_DIR)/$(TOP).lef equals $(BASE_LEF) ($$(grep -c '^ *PIN ' $(BASE_LEF)) pins)"
else
check-lef:
	@echo "check_lef: FAIL, the 2.0 and 2.1 abstracts are compared with VARIANT=eco"; exit 1
endif

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The synthesized and the placed netlist against the RTL, with the scan
# enable held low. With sign-off's proof of the final netlist against the
# synthesized one, the first closes the chain from the RTL to the layout.
# In the ECO the second proof reads the finished 2.1 netlist, whose count
# registers and gates are spare cells: the copy that eqcheck reads gives
# them the names that synthesis gives the RTL's (tools/equivalence.sh).
ifeq ($(VARIANT),eco)
EQUIV_SPARE_MAP := pix0:u_pixel_out0.frames_q:u_pixel_out0.u_frames_gate.u_gate \
                   pix1:u_pixel_out1.frames_q:u_pixel_out1.u_frames_gate.u_gate
endif

equivalence: $(EQUIV_PASS)

$(EQUIV_PASS): $(STAMPS)/equivalence.sum
	@rm -f $@
	EQUIV_THREADS=$(EQUIV_THREADS) $(EQUIV_RUN) $(NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR)/synth $(RTL)
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_SPARE_MAP='$(strip $(EQUIV_SPARE_MAP))' \
	    $(EQUIV_RUN) $(CHECKED_DB) $(SYNTH_DIR)/stages $(EQUIV_DIR)/placed $(RTL)
	@touch $@

ifeq ($(VARIANT),eco)
# The 2.1 proof on a bad copy of the finished netlist, whose plane 0 count
# bit 0 takes the complement of bit 1 instead of its own
# (tools/equivalence_fault.py): it must end with exit 1 and the verdict
# NOT-EQUIVALENT in its report, and any other end fails this target
.PHONY: equivalence-fault

equivalence-fault: $(EQUIV_PASS)
	@mkdir -p $(EQUIV_DIR)/fault
	python3 tools/equivalence_fault.py $(EQUIV_DIR)/placed/in/candidate.v $(EQUIV_DIR)/fault/bad.v
	@status=0; EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_SPARE_MAP='$(strip $(EQUIV_SPARE_MAP))' \
	    $(EQUIV_RUN) $(EQUIV_DIR)/fault/bad.v $(SYNTH_DIR)/stages $(EQUIV_DIR)/fault/run $(RTL) || status=$$?; \
	    verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	        $(EQUIV_DIR)/fault/run/report.json 2>/dev/null || echo none); \
	    if [ $$status -eq 1 ] && [ "$$verdict" = NOT-EQUIVALENT ]; then \
	        echo "equivalence-fault: PASS, the bad copy ended NOT-EQUIVALENT"; \
	    else echo "equivalence-fault: FAIL, the bad copy ended with exit $$status, verdict $$verdict"; exit 1; fi
endif

# Constraints and taps of the placed layout, in every mode and corner
early: $(PLACED_DEF)
	signoff run $(SIGNOFF) -j $(SIGNOFF_THREADS) --early $(PLACED_DEF) --out build/signoff_early

bench:
	signoff run $(SIGNOFF) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench

ifeq ($(VARIANT),eco)
FLOORPLAN_USED := PNR_SPARES_USED=$(SPARES_USED)
endif

check-floorplan: $(CHECKED_DB)
	$(FLOW_ENV) $(FLOORPLAN_USED) PNR_CHECK_DB=$(CHECKED_DB) $(PNR_RUN) -log $(PNR_DIR)/check_floorplan.log flow/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------------

SCAN_FLUSH_DIR := $(BUILD)/scan_flush
SCAN_THREADS   := 2

.PHONY: scan-flush

# Every chain of the placed netlist shifts its pattern back after its length
scan-flush: $(CHECKED_DB)
	SIM_RUN='$(SIM_RUN)' PNR_RUN='$(PNR_RUN)' SIM_THREADS=$(SCAN_THREADS) bash tools/scan_flush.sh \
	    $(CHECKED_DB) $(PNR_DIR)/scan_chains.txt $(SCAN_FLUSH_DIR)

.PHONY: scan-flush-final

# The same on the finished layout, with the clock trees, hold buffers and
# repairs that the later stages add to the chains
scan-flush-final: $(FINAL_DB)
	SIM_RUN='$(SIM_RUN)' PNR_RUN='$(PNR_RUN)' SIM_THREADS=$(SCAN_THREADS) bash tools/scan_flush.sh \
	    $(FINAL_DB) $(PNR_DIR)/scan_chains.txt $(SCAN_FLUSH_DIR)_final

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

CHECK_DIR   := $(BUILD)/checks
KIT_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TYP_LIBS    := $(KIT_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(KIT_LIB_DIR)/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib
CHECK_ENV   := CHECK_THREADS=$(CHECK_THREADS) CHECK_PNR_RUN='$(CHECK_PNR_RUN)' \
               CELL_MODEL_RUN='$(CELL_MODEL_RUN)' VERILATE_RUN='$(VERILATE_RUN)' SIM_RUN='$(SIM_RUN)'

# IR folder of a sign-off run, for the grid current check
GRID_IR_DIR ?= build/signoff/$(SIGNOFF_NAME)/ir

.PHONY: checks check-gating check-power check-xcheck check-grid-current check-clock-tree

checks: check-gating check-power check-xcheck check-grid-current check-clock-tree

# The synthesized netlist, and the final one once the layout is finished
check-gating: $(NETLIST)
	@mkdir -p $(CHECK_DIR)/gating
	@netlists=$(NETLIST); \
	if [ -f $(PNR_DIR)/final.odb ]; then \
	    NETLIST_DB=$(PNR_DIR)/final.odb NETLIST_OUT=$(CHECK_DIR)/gating/final.v \
	        $(CHECK_PNR_RUN) -log $(CHECK_DIR)/gating/netlist.log checks/write_netlist.tcl > /dev/null; \
	    netlists="$$netlists $(CHECK_DIR)/gating/final.v"; \
	fi; \
	python3 checks/gating.py $(addprefix --liberty ,$(TYP_LIBS)) $$netlists

# The routed layout once it exists, else the placed one
check-power:
	$(CHECK_ENV) python3 checks/power.py --pnr-dir $(PNR_DIR) --work $(CHECK_DIR)/power --bench $(BENCH_FILE) $(BENCH_ARGS)

check-xcheck:
	$(CHECK_ENV) bash tools/xcheck.sh $(RTL_DIR) $(CHECK_DIR)/xcheck

check-grid-current:
	python3 checks/grid_current.py $(GRID_IR_DIR)

# The finished layout once it exists, else the one with clock trees
check-clock-tree:
	@mkdir -p $(CHECK_DIR)/clock_tree
	@if [ -f $(PNR_DIR)/final.odb ]; then database=$(PNR_DIR)/final.odb; routed=1; \
	elif [ -f $(PNR_DIR)/cts.odb ]; then database=$(PNR_DIR)/cts.odb; routed=0; \
	else echo "clock_tree: FAIL, no final.odb or cts.odb in $(PNR_DIR)"; exit 1; fi; \
	echo "clock_tree: $$database"; \
	CLOCK_DB=$$database CLOCK_ROUTED=$$routed CLOCK_OUT=$(CHECK_DIR)/clock_tree \
	    $(CHECK_PNR_RUN) -log $(CHECK_DIR)/clock_tree/clock_tree.log checks/clock_tree.tcl \
	    > $(CHECK_DIR)/clock_tree/clock_tree.out \
	    || { tail -n 20 $(CHECK_DIR)/clock_tree/clock_tree.out; echo "clock_tree: FAIL"; exit 1; }; \
	grep -E '^(corner|slow|typical|fast|sram) |^clock_tree:' $(CHECK_DIR)/clock_tree/clock_tree.out

# mpr_pixel_out proved against a reference unit, every output at every edge
# after a core reset in func (Chaves-MPR Block Specification, section 9.2).
# Release 2.0's unit is proved against release 1.2's. The patched unit of the
# ECO is proved against release 2.0's with bit 16 of LINES_OUT left out, and
# against the release 2.1 reference with every bit. Both proofs run even
# after a failure.
PIXEL_OUT_PROOF := EQUIV_THREADS=$(EQUIV_THREADS) bash tools/pixel_out_equivalence.sh
PIXEL_OUT_DIR   ?= $(CHECK_DIR)/pixel_out

.PHONY: check-pixel-out

ifeq ($(VARIANT),eco)
PIXEL_OUT_RTL ?= $(RTL_DIR)/mpr_pixel_out.v

check-pixel-out: $(ECO_SOURCE)/applied
	@mkdir -p $(PIXEL_OUT_DIR)
	@status=0; \
	$(PIXEL_OUT_PROOF) --without-bit16 rtl/mpr_pixel_out.v $(PIXEL_OUT_RTL) $(PIXEL_OUT_DIR)/r20 || status=1; \
	$(PIXEL_OUT_PROOF) tests/formal/mpr_pixel_out_r21_reference.v $(PIXEL_OUT_RTL) $(PIXEL_OUT_DIR)/r21 || status=1; \
	exit $$status
else
PIXEL_OUT_RTL ?= rtl/mpr_pixel_out.v

check-pixel-out:
	@mkdir -p $(PIXEL_OUT_DIR)
	$(PIXEL_OUT_PROOF) tests/formal/mpr_pixel_out_r12.v $(PIXEL_OUT_RTL) $(PIXEL_OUT_DIR)
endif

# Bad copies of the unit from tests/formal/pixel_out_$(VARIANT)_*.patch,
# which check-pixel-out must refuse with NOT-EQUIVALENT, and a run whose
# proofs end with no answer, which it must refuse too
.PHONY: pixel-out-faults

pixel-out-faults: $(if $(filter eco,$(VARIANT)),$(ECO_SOURCE)/applied)
	bash tools/pixel_out_faults.sh $(VARIANT) $(RTL_DIR)/mpr_pixel_out.v $(CHECK_DIR)/pixel_out_faults

# Cells of the finished layout by kind, fill left out. The script fails on a
# cell that no kind takes, or on kinds that do not add up to the total.
CELL_KINDS_DIR := $(CHECK_DIR)/cell_kinds

CELL_NETLISTS := CELL_NETLIST=$(NETLIST)

.PHONY: cell-kinds

cell-kinds:
	@mkdir -p $(CELL_KINDS_DIR)
	@if [ ! -f $(FINAL_DB) ] || [ ! -f $(NETLIST) ]; then \
	    echo "cell_kinds: FAIL, no $(FINAL_DB) or $(NETLIST)"; exit 1; fi
	@CELL_DB=$(FINAL_DB) $(CELL_NETLISTS) CELL_OUT=$(CELL_KINDS_DIR)/final.txt \
	    $(CHECK_PNR_RUN) -log $(CELL_KINDS_DIR)/cell_kinds.log checks/cell_kinds.tcl \
	    > $(CELL_KINDS_DIR)/cell_kinds.out \
	    || { tail -n 20 $(CELL_KINDS_DIR)/cell_kinds.out; echo "cell_kinds: FAIL"; exit 1; }
	@cat $(CELL_KINDS_DIR)/final.txt
	@grep '^cell_kinds:' $(CELL_KINDS_DIR)/cell_kinds.out

# IR feed points of the sign-off configuration, written again after a change
# of the floorplan or grid
.PHONY: feeds

feeds: $(FINAL_DEF)
	python3 signoff/feeds.py $(FINAL_DEF) signoff/chaves_mpr.feeds.toml

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off run on the finished layout, then the project's own
# scripts. The grid current check reads the IR folder of this run, and every
# script runs even after a failure.
.PHONY: signoff drc-full

# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run
SIGNOFF_ARGS ?=

ifeq ($(VARIANT),eco)
SIGNOFF_SCRIPTS := check-floorplan scan-flush-final checks check-views check-pins check-lef check-pixel-out \
                   pixel-out-faults bench-v7-base equivalence equivalence-fault spare-trial check-masks
else
SIGNOFF_SCRIPTS := check-floorplan scan-flush scan-flush-final checks check-views check-pins check-pixel-out equivalence
endif

# The planted faults read the abstract, so the views are built first. The base
# signs off release 2.0, and then the ECO signs off release 2.1.
signoff: $(FINAL_GDS) $(VIEW_FILES)
	@status=0; \
	signoff run $(SIGNOFF) -j $(SIGNOFF_WHOLE_THREADS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_SCRIPTS); do \
	    $(MAKE) --no-print-directory VARIANT=$(VARIANT) $$check || status=1; \
	done; \
	if [ $(VARIANT) = base ]; then $(MAKE) --no-print-directory VARIANT=eco signoff || status=1; fi; \
	exit $$status

# The drc check alone with the kit's extra rules, which whole runs leave out.
# It runs from a copy of the configuration that turns them on.
DRC_FULL_DIR := $(BUILD)/drc_full

drc-full: $(FINAL_GDS)
	@mkdir -p $(DRC_FULL_DIR)
	sed -e 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF) > $(DRC_FULL_DIR)/$(SIGNOFF_NAME).toml
	grep -q '^extra_rules = true$$' $(DRC_FULL_DIR)/$(SIGNOFF_NAME).toml
	signoff run $(DRC_FULL_DIR)/$(SIGNOFF_NAME).toml -j $(SIGNOFF_THREADS) --only drc --out $(DRC_FULL_DIR)/run

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every check runs even after a failure, and the last line counts them. The
# layout checks are not retried after a failed placement, since each retry
# would rebuild the layout; they count as failed instead.
CI_CHECKS := bench eco-bench check-pixel-out eco-pixel-out place equivalence scan-flush early check-floorplan

.PHONY: eco-bench eco-pixel-out

# The release 2.1 bench and proofs, on the patched copy of the sources
eco-bench:
	$(MAKE) --no-print-directory VARIANT=eco bench

eco-pixel-out:
	$(MAKE) --no-print-directory VARIANT=eco check-pixel-out

ci:
	@passed=0; failed=0; placed=yes; \
	for check in $(CI_CHECKS); do \
	    if [ $$check != bench ] && [ $$check != place ] && [ $$placed = no ]; then \
	        echo "ci: $$check FAILED (no placed layout)"; failed=$$((failed + 1)); continue; \
	    fi; \
	    echo "ci: $$check"; \
	    if $(MAKE) --no-print-directory $$check; then \
	        echo "ci: $$check passed"; passed=$$((passed + 1)); \
	    else \
	        echo "ci: $$check FAILED"; failed=$$((failed + 1)); \
	        if [ $$check = place ]; then placed=no; fi; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(EQUIV_DIR) $(STAMPS) build/signoff_early $(BUILD)/signoff_bench $(VIEWS_DIR) $(SCAN_FLUSH_DIR) $(CHECK_DIR)

FORCE:
