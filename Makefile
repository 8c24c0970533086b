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

BUILD         := build
RTL_DIR       := rtl
SIGNOFF       := signoff/$(TOP).toml
SIGNOFF_NAME  := $(TOP)
RTL           := $(sort $(wildcard rtl/*.v))

# The bench and its cases are locked, and the frame count part of the bench
# and its cases are patches on them, applied to a copy in build/src
BENCH_SOURCE  := $(BUILD)/src
BENCH_PATCHES := $(sort $(wildcard tb/*.patch tests/*.patch))
BENCH_FILE    := $(BENCH_SOURCE)/tb/$(TOP)_tb.sv
CASE_DIR      := $(BENCH_SOURCE)/tests/cases
BENCH_ARGS    := --plusarg +cases=$(CASE_DIR)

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

# The checks of placement and scan read the placed layout
CHECKED_DB    := $(PLACED_DB)

FLOORPLAN_SCRIPTS := flow/config.tcl flow/floorplan.tcl flow/scan_replace.tcl constraints/pins.csv $(PNR_HOOKS)
PLACE_SCRIPTS     := flow/config.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(PNR_HOOKS)
CTS_SCRIPTS       := flow/config.tcl flow/stage_report.tcl flow/cts.tcl flow/spares.tcl
ROUTE_SCRIPTS     := flow/config.tcl flow/stage_report.tcl flow/route.tcl $(PNR_HOOKS)
ECO_SCRIPTS       := flow/config.tcl flow/stage_report.tcl flow/eco.tcl
FINISH_SCRIPTS    := flow/config.tcl flow/stage_report.tcl flow/finish.tcl flow/stream_gds.py

# The layout scripts read their inputs from the environment. They read the
# constraints in the flow mode, with scan_en and test_mode left free.
FLOW_ENV := PNR_THREADS=$(PNR_THREADS) PNR_NETLIST=$(NETLIST) PNR_SDC=$(SDC) PNR_HOOKS=$(PNR_HOOKS) \
            PNR_RESULTS=$(PNR_DIR) MODE=flow

.PHONY: all synth floorplan place cts route eco finish equivalence early bench bench-source check-floorplan ci clean FORCE

all: finish views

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

$(STAMPS)/synth.sum: FORCE
	$(call stamp,synth,$(RTL) $(SDC) tools/synth.tcl,$(SYNTH_VERSION))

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

# ----------------------------------------------------------------------------
# Bench sources
# ----------------------------------------------------------------------------

$(STAMPS)/bench_source.sum: FORCE
	$(call stamp,bench_source,tb/$(TOP)_tb.sv $(sort $(wildcard tests/cases/*)) $(BENCH_PATCHES),patch)

# A fresh copy of the locked bench and cases with the patches applied
$(BENCH_SOURCE)/applied: $(STAMPS)/bench_source.sum
	rm -rf $(BENCH_SOURCE)
	mkdir -p $(BENCH_SOURCE)/tb $(BENCH_SOURCE)/tests
	cp tb/$(TOP)_tb.sv $(BENCH_SOURCE)/tb/
	cp -r tests/cases $(BENCH_SOURCE)/tests/
	for patch in $(BENCH_PATCHES); do patch -s -p1 -d $(BENCH_SOURCE) < $$patch; done
	@touch $@

bench-source: $(BENCH_SOURCE)/applied

# ----------------------------------------------------------------------------
# Reset and handshake bench
# ----------------------------------------------------------------------------

.PHONY: bench-resets

# The project's directed bench of the reset and register handshake cases
bench-resets:
	bash tools/bench_resets.sh rtl $(BUILD)/bench_resets

# The same bench on the release 2.1 RTL (e947c19 with eco/rtl.patch), which
# must fail every test. It reads the project's history, so CI leaves it out.
BEFORE_DIR := $(BUILD)/rtl_r21

.PHONY: bench-resets-before

bench-resets-before:
	rm -rf $(BEFORE_DIR)
	mkdir -p $(BEFORE_DIR)
	git archive e947c19 rtl | tar -x -C $(BEFORE_DIR)
	patch -s -p1 -d $(BEFORE_DIR) < eco/rtl.patch
	@bash tools/bench_resets.sh $(BEFORE_DIR)/rtl $(BUILD)/bench_resets_before \
	    > $(BUILD)/bench_resets_before.log 2>&1 || true
	@cut -c1-160 $(BUILD)/bench_resets_before.log | grep '^bench_resets:'
	@for test in enable_no_commit core_reset_access port_reset_ack; do \
	    grep -q "^bench_resets: $$test FAIL" $(BUILD)/bench_resets_before.log \
	        || { echo "bench_resets_before: FAIL, $$test did not fail on release 2.1"; exit 1; }; \
	done; echo "bench_resets_before: pass, every test fails on release 2.1"

.PHONY: spare-picture

# The spare cells over the finished layout
spare-picture: $(FINAL_DEF)
	$${PYTHON_EXE:-python3} tools/eco_picture.py --match '^spare_' --def $(FINAL_DEF) \
	    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef \
	    --out $(PNR_DIR)/spare_cells.png

.PHONY: spare-trial

TRIAL_GROUP ?= pix0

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

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The synthesized and the placed netlist against the RTL, with the scan
# enable held low. With sign-off's proof of the final netlist against the
# synthesized one, the first closes the chain from the RTL to the layout.

equivalence: $(EQUIV_PASS)

$(EQUIV_PASS): $(STAMPS)/equivalence.sum
	@rm -f $@
	EQUIV_THREADS=$(EQUIV_THREADS) $(EQUIV_RUN) $(NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR)/synth $(RTL)
	EQUIV_THREADS=$(EQUIV_THREADS) $(EQUIV_RUN) $(CHECKED_DB) $(SYNTH_DIR)/stages $(EQUIV_DIR)/placed $(RTL)
	@touch $@

# Constraints and taps of the placed layout, in every mode and corner
early: $(PLACED_DEF)
	signoff run $(SIGNOFF) -j $(SIGNOFF_THREADS) --early $(PLACED_DEF) --out build/signoff_early

bench: $(BENCH_SOURCE)/applied
	signoff run $(SIGNOFF) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench

check-floorplan: $(CHECKED_DB)
	$(FLOW_ENV) PNR_CHECK_DB=$(CHECKED_DB) $(PNR_RUN) -log $(PNR_DIR)/check_floorplan.log flow/check_floorplan.tcl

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
check-power: $(BENCH_SOURCE)/applied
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

# mpr_pixel_out proved against reference units, every output at every edge
# after a core reset in func (Chaves-MPR Block Specification, section 9.2):
# against release 2.0's unit with bit 16 of LINES_OUT left out, and against
# a reference that takes each transfer at its own edge with every bit. Both
# proofs run even after a failure.
PIXEL_OUT_PROOF := EQUIV_THREADS=$(EQUIV_THREADS) bash tools/pixel_out_equivalence.sh
PIXEL_OUT_DIR   ?= $(CHECK_DIR)/pixel_out
PIXEL_OUT_RTL   ?= rtl/mpr_pixel_out.v

.PHONY: check-pixel-out

check-pixel-out:
	@mkdir -p $(PIXEL_OUT_DIR)
	@status=0; \
	$(PIXEL_OUT_PROOF) --without-bit16 tests/formal/mpr_pixel_out_r20.v $(PIXEL_OUT_RTL) $(PIXEL_OUT_DIR)/r20 || status=1; \
	$(PIXEL_OUT_PROOF) tests/formal/mpr_pixel_out_r21_reference.v $(PIXEL_OUT_RTL) $(PIXEL_OUT_DIR)/r21 || status=1; \
	exit $$status

# Bad copies of the unit from tests/formal/pixel_out_*.patch, which
# check-pixel-out must refuse with NOT-EQUIVALENT, and a run whose proofs end
# with no answer, which it must refuse too
.PHONY: pixel-out-faults

pixel-out-faults:
	bash tools/pixel_out_faults.sh rtl/mpr_pixel_out.v $(CHECK_DIR)/pixel_out_faults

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

SIGNOFF_SCRIPTS := check-floorplan scan-flush scan-flush-final checks check-views check-pins check-pixel-out \
                   pixel-out-faults bench-resets equivalence spare-trial

# The planted faults read the abstract, so the views are built first
signoff: $(FINAL_GDS) $(VIEW_FILES) $(BENCH_SOURCE)/applied
	@status=0; \
	signoff run $(SIGNOFF) -j $(SIGNOFF_WHOLE_THREADS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_SCRIPTS); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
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
CI_CHECKS := bench bench-resets check-pixel-out place equivalence scan-flush early check-floorplan

ci:
	@passed=0; failed=0; placed=yes; \
	for check in $(CI_CHECKS); do \
	    if [ $$check != bench ] && [ $$check != bench-resets ] && [ $$check != check-pixel-out ] \
	        && [ $$check != place ] && [ $$placed = no ]; then \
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
