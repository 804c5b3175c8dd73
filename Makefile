# ==========================================================================
# Makefile  Build targets of Milkwort-PTE
# ==========================================================================

BUILD      ?= build
DESIGN_DIR  = $(BUILD)/pte
THREADS    ?= 8
DESIGN_JSON ?= design.json

RTL_TOP      := $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
RTL_FILES    := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_INCLUDES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON))
RTL_DEFINES  := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' $(DESIGN_JSON))

FUNC_SDC  = constraints/pte_func.sdc
SHIFT_SDC = constraints/pte_shift.sdc
PIN_ORDER = flow/pins.csv

include tools/tools.mk
include flow/hold_margins.mk

.PHONY: synth floorplan place cts route eco final picture clock-report equivalence early FORCE

# A recipe that fails leaves no target behind, so that the next make runs
# it again.
.DELETE_ON_ERROR:

# A stage is redone when the content of its inputs changes. Each stamp holds
# a digest of the stage's own inputs and is rewritten only when it differs.
STAMP = python3 scripts/stamp.py

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.stamp: FORCE
	$(STAMP) $@ $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	$(run_synthesis)

# --------------------------------------------------------------------------
# Layout through placement
# --------------------------------------------------------------------------
ORFS_WORK    = $(abspath $(DESIGN_DIR)/orfs)
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/pte/base
ORFS_MAKE    = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
               WORK_HOME=$(ORFS_WORK) SYNTH_NETLIST_FILES=$(ORFS_RESULTS)/1_2_yosys.v \
               DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*' \
               $(FLOW_TOOL) -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

FLOORPLAN_DEF = $(DESIGN_DIR)/floorplan/pte.def
PLACE_DEF     = $(DESIGN_DIR)/place/pte.def
PLACE_NETLIST = $(DESIGN_DIR)/place/pte.v

floorplan: $(FLOORPLAN_DEF)
place: $(PLACE_DEF)

$(ORFS_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(ORFS_RESULTS)
	cmp -s $(SYNTH_NETLIST) $@ || cp $(SYNTH_NETLIST) $@
	cmp -s $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc || cp $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc

$(DESIGN_DIR)/floorplan/inputs.stamp: FORCE
	$(STAMP) $@ flow/config.mk flow/floorplan.tcl $(PIN_ORDER) flow/pdn.tcl flow/reserved_tracks.tcl

$(DESIGN_DIR)/place/inputs.stamp: FORCE
	$(STAMP) $@ flow/scan_swap.tcl flow/scan_stitch.tcl flow/scan_chains.tcl flow/global_place.tcl flow/spare_cells.tcl

# Spare-cell groups are planned on the floorplan's rows and placed after
# global placement (physical design, section 9).
PLATFORM_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/*.lef)
SPARE_SITES   = $(DESIGN_DIR)/floorplan/spare_sites.tsv

$(DESIGN_DIR)/floorplan/spare.stamp: FORCE
	$(STAMP) $@ scripts/spare_plan.py scripts/spare_cells.py

$(SPARE_SITES): $(FLOORPLAN_DEF) $(DESIGN_DIR)/floorplan/spare.stamp
	python3 scripts/spare_plan.py $(FLOORPLAN_DEF) --lef $(PLATFORM_LEFS) --out $@.new
	mv $@.new $@

# The flow's own database of the netlist is removed too, because the flow
# takes 1_2_yosys.v as old and would otherwise keep a stale 1_synth.odb.
$(FLOORPLAN_DEF): $(ORFS_RESULTS)/1_2_yosys.v $(DESIGN_DIR)/floorplan/inputs.stamp
	rm -f $(ORFS_RESULTS)/1_synth.* $(ORFS_RESULTS)/2_* $(ORFS_RESULTS)/3_*
	$(ORFS_MAKE) floorplan
	mkdir -p $(dir $@)
	STAGE_DB=$(ORFS_RESULTS)/2_floorplan.odb STAGE_DEF=$@ $(LAYOUT_TOOL) flow/write_def.tcl

$(PLACE_DEF): $(FLOORPLAN_DEF) $(SPARE_SITES) $(DESIGN_DIR)/place/inputs.stamp
	rm -f $(ORFS_RESULTS)/3_*
	$(ORFS_MAKE) SPARE_SITES=$(abspath $(SPARE_SITES)) place
	mkdir -p $(dir $@)
	STAGE_DB=$(ORFS_RESULTS)/3_place.odb STAGE_DEF=$@ STAGE_VERILOG=$(PLACE_NETLIST) $(LAYOUT_TOOL) flow/write_def.tcl
	python3 scripts/check_floorplan.py $@ --config flow/config.mk

# --------------------------------------------------------------------------
# Clock tree, routing and final views
# --------------------------------------------------------------------------
CTS_DEF       = $(DESIGN_DIR)/cts/pte.def
ROUTE_DEF     = $(DESIGN_DIR)/route/pte.def
ROUTE_DB      = $(DESIGN_DIR)/route/pte.odb
ECO_DEF       = $(DESIGN_DIR)/eco/pte.def
FINAL_DEF     = $(DESIGN_DIR)/final/pte.def
FINAL_NETLIST = $(DESIGN_DIR)/final/pte.v
FINAL_GDS     = $(DESIGN_DIR)/final/pte.gds

cts: $(CTS_DEF)
route: $(ROUTE_DEF)
eco: $(ECO_DEF)
final: $(FINAL_GDS)

$(DESIGN_DIR)/cts/inputs.stamp: FORCE
	$(STAMP) $@ flow/cts.tcl flow/cts_repair.tcl flow/clock_sinks.tcl flow/flop_vt.tcl flow/scan_order.tcl flow/scan_chains.tcl \
	    flow/hold_margins.mk tools/layout_options.tcl

$(DESIGN_DIR)/final/inputs.stamp: FORCE
	$(STAMP) $@ flow/final_report.tcl

$(CTS_DEF): $(PLACE_DEF) $(DESIGN_DIR)/cts/inputs.stamp
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS_MAKE) HOLD_SLACK_MARGIN=$(CTS_HOLD_MARGIN) cts
	mkdir -p $(dir $@)
	STAGE_DB=$(ORFS_RESULTS)/4_cts.odb STAGE_DEF=$@ $(LAYOUT_TOOL) flow/write_def.tcl

$(DESIGN_DIR)/route/inputs.stamp: FORCE
	$(STAMP) $@ flow/hold_margins.mk

$(ROUTE_DEF): $(CTS_DEF) $(DESIGN_DIR)/route/inputs.stamp
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS_MAKE) HOLD_SLACK_MARGIN=$(GRT_HOLD_MARGIN) route
	mkdir -p $(dir $@)
	cp $(ORFS_RESULTS)/5_route.odb $(ROUTE_DB)
	STAGE_DB=$(ROUTE_DB) STAGE_DEF=$@ $(LAYOUT_TOOL) flow/write_def.tcl

# The ECO starts from the routed database as the router left it, and
# hands its result to the finishing stage in the flow's own place. Its
# extractions before and after are reported in both modes at SS, TT and FF.
ECO_DIR = $(DESIGN_DIR)/eco

$(ECO_DIR)/inputs.stamp: FORCE
	$(STAMP) $@ flow/eco.tcl flow/corner_report.tcl flow/libraries.tcl flow/kit.tcl flow/hold_margins.mk $(FUNC_SDC) $(SHIFT_SDC)

define corner_report
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	    mode=$$(basename $$sdc .sdc); \
	    REPORT_DB=$(1) REPORT_PARASITICS=$(2).spef REPORT_SDC=$$sdc REPORT_OUT=$(2)-$$mode.rpt \
	        $(LAYOUT_TOOL) flow/corner_report.tcl > $(2)-$$mode.log 2>&1 || { tail -20 $(2)-$$mode.log; exit 1; }; \
	    tail -n +5 $(2)-$$mode.rpt; \
	done
endef

$(ECO_DEF): $(ROUTE_DEF) $(ECO_DIR)/inputs.stamp
	mkdir -p $(dir $@)
	ECO_START_DB=$(ROUTE_DB) ECO_END_DB=$(ORFS_RESULTS)/5_route.odb ECO_SDC=$(SHIFT_SDC) ECO_SPEF_DIR=$(ECO_DIR) \
	    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    $(LAYOUT_TOOL) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || (tail -20 $(ECO_DIR)/eco.log; exit 1)
	$(call corner_report,$(ROUTE_DB),$(ECO_DIR)/before)
	$(call corner_report,$(ORFS_RESULTS)/5_route.odb,$(ECO_DIR)/after)
	STAGE_DB=$(ORFS_RESULTS)/5_route.odb STAGE_DEF=$@ $(LAYOUT_TOOL) flow/write_def.tcl

# The final DEF keeps the reserved M7 tracks' obstructions, which the
# flow's own DEF drops. The netlist leaves out taps and fillers. The flow's
# own make would route again from its earlier stages wherever a hook script
# is newer than their results, and so lose the ECO, so it takes the routed
# database as it stands.
$(FINAL_GDS): $(ECO_DEF) $(DESIGN_DIR)/final/inputs.stamp
	rm -f $(ORFS_RESULTS)/6_*
	$(ORFS_MAKE) -o $(ORFS_RESULTS)/5_route.odb -o $(ORFS_RESULTS)/5_route.sdc finish
	mkdir -p $(dir $@)
	STAGE_DB=$(ORFS_RESULTS)/6_final.odb STAGE_DEF=$(FINAL_DEF) $(LAYOUT_TOOL) flow/write_def.tcl
	cp $(ORFS_RESULTS)/6_final.v $(FINAL_NETLIST)
	cp $(ORFS_RESULTS)/6_final.gds $@

$(FINAL_DEF) $(FINAL_NETLIST): $(FINAL_GDS)

# --------------------------------------------------------------------------
# Released views
# --------------------------------------------------------------------------
# Sign-off, the own checks, the hand-off and the reports below read the
# final views of the layout. Earlier releases rebuild from their commits
# (README).
SIGNOFF_CONFIG = signoff/pte.toml
SIGNOFF_OUT    = $(BUILD)/signoff/pte
VIEW_DB        = $(ORFS_RESULTS)/6_final.odb
VIEW_DEF       = $(FINAL_DEF)
VIEW_NETLIST   = $(FINAL_NETLIST)
VIEW_GDS       = $(FINAL_GDS)
VIEW_JSON      = design.json
VIEW_RTL       = .
VIEW_DIR       = $(DESIGN_DIR)

clock-report: $(CTS_DEF)
	STAGE_DB=$(ORFS_RESULTS)/4_cts.odb STAGE_SDC=$(ORFS_RESULTS)/4_cts.sdc \
	    $(LAYOUT_TOOL) flow/clock_report.tcl | tee $(DESIGN_DIR)/cts/clock_report.txt

# --------------------------------------------------------------------------
# Clock tree anatomy
# --------------------------------------------------------------------------
# One row per core_clk sink and tree cell of TREE_DEF, then the tree
# report. Without TREE_SPEF the wires are estimated from placement as the
# tree stage estimates them. The target has no prerequisites, so that it
# never starts the layout, and a missing DEF fails it.
.PHONY: clock-tree

TREE_DEF     ?= $(CTS_DEF)
TREE_SPEF    ?=
TREE_DIR      = $(DESIGN_DIR)/clock_tree
TREE_THREADS ?= 4

clock-tree:
	mkdir -p $(TREE_DIR)
	TREE_DEF=$(TREE_DEF) TREE_SPEF=$(TREE_SPEF) TREE_OUT=$(TREE_DIR)/sinks.tsv \
	    openroad -no_init -threads $(TREE_THREADS) -exit scripts/clock_tree.tcl > $(TREE_DIR)/clock_tree.log 2>&1 \
	    || { tail -5 $(TREE_DIR)/clock_tree.log; exit 1; }
	python3 scripts/clock_tree.py $(or $(RUN),tree)=$(TREE_DIR)/sinks.tsv > $(TREE_DIR)/report.txt
	cat $(TREE_DIR)/report.txt

# Full-load power by class on the tree stage's netlist, with its wires
# estimated from placement as the tree stage estimates them. The estimate
# leaves some short nets without a wire (about 1,000 drivers on r18's
# tree stage, such as repair's buffers), and the count is printed.
.PHONY: tree-power

TREE_POWER_DIR = $(DESIGN_DIR)/tree_power

tree-power:
	rm -rf $(TREE_POWER_DIR) && mkdir -p $(TREE_POWER_DIR)
	STAGE_DB=$(ORFS_RESULTS)/4_cts.odb STAGE_SDC=$(ORFS_RESULTS)/4_cts.sdc STAGE_OUT=$(abspath $(TREE_POWER_DIR)) \
	    $(LAYOUT_TOOL) flow/tree_parasitics.tcl > $(TREE_POWER_DIR)/parasitics.log 2>&1 \
	    || { tail -20 $(TREE_POWER_DIR)/parasitics.log; exit 1; }
	python3 scripts/idle_power.py --netlist $(TREE_POWER_DIR)/pte.v --spef $(TREE_POWER_DIR)/pte.spef \
	    --partial-parasitics --out $(TREE_POWER_DIR)/power --threads $(POWER_THREADS)

# --------------------------------------------------------------------------
# Generated documents
# --------------------------------------------------------------------------
# These read the final views and the sign-off run of a finished run, which
# RUN names in what they write. They have no prerequisites, so that they
# never start the layout, and write into doc/ alone. scan-chains prints
# the chain table of the integration notes.
PYTHON_EXE ?= python3
TRUNK_PLAN  = doc/trunk_plan.txt

.PHONY: trunk-plan scan-chains run-named

run-named:
	@test -n "$(RUN)" || { echo "name the run whose views these are, as in RUN=r12"; exit 1; }

picture: run-named
	$(PYTHON_EXE) scripts/layout_picture.py $(VIEW_DEF) --run $(RUN) --out doc/layout.png

trunk-plan: run-named
	PLAN_DEF=$(VIEW_DEF) PLAN_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef PLAN_SDC=$(FUNC_SDC) \
	    PLAN_RUN=$(RUN) PLAN_OUT=$(TRUNK_PLAN) openroad -no_init -threads $(THREADS) -exit flow/trunk_plan.tcl

scan-chains: run-named
	python3 scripts/scan_chains.py $(VIEW_NETLIST) --run $(RUN)

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
EQ_NETLIST ?= $(PLACE_NETLIST)

$(PLACE_NETLIST): $(PLACE_DEF)

equivalence: $(EQ_NETLIST)
	$(call run_equivalence,$(EQ_NETLIST))

# --------------------------------------------------------------------------
# Model, unit benches and the continuous-integration set
# --------------------------------------------------------------------------
.PHONY: cases test signoff-function check-place ci

cases:
	python3 tests/gen_cases.py

test:
	python3 -m pytest -q model
	bash tb/unit/run.sh
	python3 scripts/reset_order.py --out $(BUILD)/reset_order

SIGNOFF_FUNCTION = lock,design,bench,coverage,mutants

signoff-function:
	signoff run signoff/pte.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function

# The check takes the sites and the DEF first, since --lef takes every
# word after it.
SPARE_CHECK = python3 scripts/spare_check.py $(SPARE_SITES)
SPARE_CHECK_OPTIONS = --floorplan $(FLOORPLAN_DEF) --lef $(PLATFORM_LEFS)

check-place: $(PLACE_DEF)
	python3 scripts/check_floorplan.py $(PLACE_DEF) --config flow/config.mk
	$(SPARE_CHECK) $(PLACE_DEF) $(SPARE_CHECK_OPTIONS)
	python3 scripts/pin_order.py check $(PIN_ORDER) --def $(PLACE_DEF)
	python3 scripts/vt_mix.py $(PLACE_DEF)

early: $(PLACE_DEF)
	signoff run signoff/pte.toml --early $(PLACE_DEF) --out $(BUILD)/signoff/early

ci: test signoff-function place check-place equivalence early

# --------------------------------------------------------------------------
# Scan shift
# --------------------------------------------------------------------------
# The netlist is not a prerequisite, so that a scan check never starts the
# layout. A missing netlist fails the check.
SCAN_NETLIST ?= $(VIEW_NETLIST)

.PHONY: scan-shift

scan-shift:
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --build $(VIEW_DIR)/scan_shift --threads $(THREADS)

# --------------------------------------------------------------------------
# Idle power
# --------------------------------------------------------------------------
.PHONY: idle-power

POWER_NETLIST ?= $(SYNTH_NETLIST)
POWER_THREADS ?= 4

idle-power: $(POWER_NETLIST)
	python3 scripts/idle_power.py --netlist $(POWER_NETLIST) --out $(DESIGN_DIR)/power --threads $(POWER_THREADS)

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------
# The hand-off is taken from the signed-off database and the sign-off run's
# parasitics as they stand, so it never starts the layout, and a missing
# view fails it. The sign-off run extracts the same parasitics at every
# corner, so its SS file serves all three.
HANDOFF_DIR   = $(VIEW_DIR)/handoff
HANDOFF_WORK  = $(VIEW_DIR)/handoff_work
HANDOFF_DB    = $(VIEW_DB)
HANDOFF_SPEF  = $(SIGNOFF_OUT)/parasitics/SS.spef
HANDOFF_CHECK = $(VIEW_DIR)/handoff_check

.PHONY: handoff handoff-check

handoff:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK) && mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	for corner in SS TT FF; do \
	    for mode in func shift; do \
	        HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	        HANDOFF_SDC=$(abspath constraints/pte_$$mode.sdc) HANDOFF_WORK=$(HANDOFF_WORK) \
	        HANDOFF_OUT=$(HANDOFF_DIR)/pte_$${mode}_$$corner.sdc $(LAYOUT_TOOL) flow/handoff_sdc.tcl \
	        > $(HANDOFF_WORK)/sdc_$${mode}_$$corner.log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$${mode}_$$corner.log; exit 1; }; \
	        HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	        HANDOFF_SDC=$(HANDOFF_DIR)/pte_$${mode}_$$corner.sdc HANDOFF_WORK=$(HANDOFF_WORK) \
	        HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TIMER_TCL=$(abspath tools/handoff_timer.tcl) \
	        $(LAYOUT_TOOL) flow/handoff_model.tcl \
	        > $(HANDOFF_WORK)/model_$${mode}_$$corner.log 2>&1 || { tail -20 $(HANDOFF_WORK)/model_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB) $(LAYOUT_TOOL) flow/handoff.tcl \
	    > $(HANDOFF_WORK)/views.log 2>&1 || { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }
	cp $(HANDOFF_DB) $(HANDOFF_DIR)/pte.odb
	cp $(VIEW_DEF) $(HANDOFF_DIR)/pte.def
	cp $(VIEW_GDS) $(HANDOFF_DIR)/pte.gds
	cp $(HANDOFF_SPEF) $(HANDOFF_DIR)/pte.spef
	cp $(PIN_ORDER) $(HANDOFF_DIR)/pins.csv
	$(MAKE) handoff-check

# The abstract against release 1.2's: the same pins and size, while the
# obstructions follow the wires. Releases 1.3 and 1.4 have release 1.2's
# pins and size, so the list serves later releases too. LEF_BASE is an
# earlier release's hand-off abstract, or the pin list made from 1.2's.
.PHONY: lef-compare

LEF_BASE ?= flow/abstract_pins_1.2.txt

lef-compare:
	python3 scripts/lef_compare.py $(LEF_BASE) $(HANDOFF_DIR)/pte.lef

# A fresh timing session reads the views back and holds them to the
# sign-off run's figures.
handoff-check:
	python3 scripts/pin_order.py check $(HANDOFF_DIR)/pins.csv --def $(HANDOFF_DIR)/pte.def --lef $(HANDOFF_DIR)/pte.lef
	python3 scripts/m7_tracks.py $(HANDOFF_DIR)/pte.def --lef $(HANDOFF_DIR)/pte.lef
	python3 scripts/handoff_check.py $(HANDOFF_DIR) --signoff $(SIGNOFF_OUT) --work $(HANDOFF_CHECK) --threads $(THREADS)

# --------------------------------------------------------------------------
# Sign-off and the project's own target checks
# --------------------------------------------------------------------------
# The sign-off command reads the views that its configuration names under
# build/, so this target runs with the default BUILD. The own checks run
# after it whatever its verdict, and any failure fails the target.
.PHONY: signoff own-checks

# Each check is a target of its own, so that make -k runs every one of them
# whatever the others give.
OWN_CHECKS = own-clock own-tracks own-vt own-floorplan own-pins own-reset own-scan own-power own-hold own-spares

.PHONY: $(OWN_CHECKS) own-clock-bad

own-checks: $(OWN_CHECKS)

own-clock:
	DESIGN_DEF=$(VIEW_DEF) DESIGN_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef DESIGN_SDC=$(FUNC_SDC) \
	    openroad -no_init -threads $(THREADS) -exit scripts/clock_targets.tcl

# The clock check on a copy of the layout whose one AXI launch register
# takes its clock through eight more buffers: the crossing skew must fail
# there, and nothing else.
CLOCK_BAD = $(BUILD)/pte/clock_bad

own-clock-bad:
	rm -rf $(CLOCK_BAD) && mkdir -p $(CLOCK_BAD)
	DESIGN_DEF=$(VIEW_DEF) BAD_DEF=$(CLOCK_BAD)/pte.def \
	    openroad -no_init -exit scripts/crossing_bad_def.tcl > $(CLOCK_BAD)/bad_def.log 2>&1
	DESIGN_DEF=$(CLOCK_BAD)/pte.def DESIGN_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef DESIGN_SDC=$(FUNC_SDC) \
	    openroad -no_init -threads $(THREADS) -exit scripts/clock_targets.tcl > $(CLOCK_BAD)/clock_targets.log 2>&1; \
	    status=$$?; grep "FIGURE\|FAIL\|crossing\|earliest\|latest" $(CLOCK_BAD)/clock_targets.log; \
	    test $$status -eq 1 && grep -q "FAIL axi_core_skew_ps" $(CLOCK_BAD)/clock_targets.log \
	    && test $$(grep -c "clock_targets: FAIL" $(CLOCK_BAD)/clock_targets.log) -eq 2
	@echo "own-clock-bad: PASS, the crossing skew check fails on the late launch register"

own-tracks:
	python3 scripts/m7_tracks.py $(VIEW_DEF)

own-vt:
	python3 scripts/vt_mix.py $(VIEW_DEF)

own-floorplan:
	python3 scripts/check_floorplan.py $(PLACE_DEF) --config flow/config.mk

own-pins:
	python3 scripts/pin_order.py check $(PIN_ORDER) --def $(VIEW_DEF)

own-reset:
	python3 scripts/reset_xstate.py --rtl $(VIEW_RTL) --log $(VIEW_DIR)/reset_xstate.log

own-scan:
	$(MAKE) scan-shift

# Release 1.1 holds full-load power to 18.4 mW and the hold buffers to
# 3,000, the project's own targets beside the specification's.
own-power:
	python3 scripts/idle_power.py --netlist $(VIEW_NETLIST) --design $(VIEW_JSON) --spef $(SIGNOFF_OUT)/parasitics/TT.spef \
	    --out $(VIEW_DIR)/power_final --threads $(POWER_THREADS) --full-limit 18.4

own-hold:
	python3 scripts/hold_count.py $(VIEW_NETLIST) --max 3000

# The spare cells as planned, unchanged since placement, and the cell area
# without them within the release's 11,800 um2
own-spares:
	$(SPARE_CHECK) $(VIEW_DEF) --placed $(PLACE_DEF) --max-area 11800 $(SPARE_CHECK_OPTIONS)

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_ARGS ?=

signoff: $(VIEW_GDS)
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT); status=$$?; \
	    $(MAKE) -k own-checks; own=$$?; test $$status -eq 0 -a $$own -eq 0

# --------------------------------------------------------------------------
# Reports on a sign-off run
# --------------------------------------------------------------------------
# hold-buffers sorts the layout's hold buffers by the endpoints they serve,
# with the sign-off parasitics, three corners of one mode at a time.
# worst-paths lists the worst endpoints from the sign-off timing reports.
.PHONY: hold-buffers worst-paths

HOLD_DIR = $(DESIGN_DIR)/hold

hold-buffers:
	mkdir -p $(HOLD_DIR)
	for mode in func shift; do \
	    pids=""; \
	    for corner in SS TT FF; do \
	        DESIGN_DEF=$(VIEW_DEF) DESIGN_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	        DESIGN_SDC=constraints/pte_$$mode.sdc HOLD_CORNER=$$corner HOLD_OUT=$(abspath $(HOLD_DIR))/$${mode}_$$corner \
	        openroad -no_init -threads 2 -exit scripts/hold_paths.tcl > $(HOLD_DIR)/$${mode}_$$corner.log 2>&1 & \
	        pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || exit 1; done; \
	done
	python3 scripts/hold_buffers.py $(HOLD_DIR) --views func_FF func_SS func_TT shift_SS shift_TT shift_FF

worst-paths:
	python3 scripts/worst_paths.py $(SIGNOFF_OUT)

# --------------------------------------------------------------------------
# Hold margins
# --------------------------------------------------------------------------
# hold-margins times every hold endpoint of a finished run as each repair
# stage saw it and as sign-off sees it, and derives each stage's margin
# from the differences by the rule of scripts/hold_margin.py. Each stage is
# timed in the layout tool on the database that it left, with its own
# parasitics and corners. The tree stage and global routing read the
# constraints that the tree stage wrote, because global routing timed
# against those, with the port budgets as the tree stage placed them.
# Sign-off is timed in OpenROAD on the final DEF with the sign-off run's
# extraction, and held to that run's endpoint slack. Two sessions run at a
# time, the longest first. On r15 the target took 9 minutes, most of them
# in the two sign-off sessions.
MARGIN_DIR     = $(DESIGN_DIR)/hold_margins
MARGIN_THREADS = 4
MARGIN_SIGNOFF = $(foreach mode,shift func,$(foreach corner,SS TT FF,signoff_$(mode)_$(corner)))
MARGIN_DUMPS   = $(wordlist 1,3,$(MARGIN_SIGNOFF)) cts grt eco $(wordlist 4,6,$(MARGIN_SIGNOFF))

HOLD_TOOL_cts  = $(LAYOUT_TOOL)
HOLD_VIEW_cts  = STAGE_DB=$(ORFS_RESULTS)/4_cts.odb STAGE_SDC=$(ORFS_RESULTS)/4_cts.sdc STAGE_MODE=func \
                 STAGE_PARASITICS=placement STAGE_CORNERS='slow SS fast FF' STAGE_LIBERTY=flow
HOLD_TOOL_grt  = $(LAYOUT_TOOL)
HOLD_VIEW_grt  = STAGE_DB=$(ORFS_RESULTS)/5_1_grt.odb STAGE_SDC=$(ORFS_RESULTS)/4_cts.sdc STAGE_MODE=func \
                 STAGE_PARASITICS=global_routing STAGE_CORNERS='slow SS fast FF' STAGE_LIBERTY=flow
HOLD_TOOL_eco  = $(LAYOUT_TOOL)
HOLD_VIEW_eco  = STAGE_DB=$(ORFS_RESULTS)/5_route.odb STAGE_SDC=$(SHIFT_SDC) STAGE_MODE=shift \
                 STAGE_PARASITICS=$(ECO_DIR)/after.spef STAGE_CORNERS='SS SS TT TT FF FF' STAGE_LIBERTY=flow

# Sign-off is timed one corner a session, as the sign-off command times
# it: with the three corners loaded together, r18's FF hold slack differed
# from the sign-off run's by up to 3.07 ps, and by 0.001 ps with FF alone.
HOLD_TOOL_signoff = openroad -no_init -threads $(THREADS) -exit
hold_view_signoff = STAGE_DEF=$(VIEW_DEF) STAGE_SDC=$(if $(filter func,$(1)),$(FUNC_SDC),$(SHIFT_SDC)) \
                    STAGE_MODE=$(1) STAGE_PARASITICS=$(SIGNOFF_OUT)/parasitics/$(2).spef \
                    STAGE_CORNERS='$(2) $(2)' STAGE_LIBERTY=signoff
$(foreach mode,func shift,$(foreach corner,SS TT FF,\
    $(eval HOLD_TOOL_signoff_$(mode)_$(corner) = $$(HOLD_TOOL_signoff))\
    $(eval HOLD_VIEW_signoff_$(mode)_$(corner) = $$(call hold_view_signoff,$(mode),$(corner)))))

.PHONY: hold-margins

hold-margins: run-named
	rm -rf $(MARGIN_DIR) && mkdir -p $(MARGIN_DIR)
	$(MAKE) -j 2 THREADS=$(MARGIN_THREADS) $(MARGIN_DUMPS:%=$(MARGIN_DIR)/%.tsv)
	python3 scripts/hold_margin.py --run $(RUN) --out $(MARGIN_DIR)/hold_margins.txt \
	    --stage CTS $(MARGIN_DIR)/cts $(CTS_HOLD_MARGIN) --stage GRT $(MARGIN_DIR)/grt $(GRT_HOLD_MARGIN) \
	    --stage ECO $(MARGIN_DIR)/eco $(ECO_HOLD_MARGIN) \
	    --signoff $(MARGIN_SIGNOFF:%=$(MARGIN_DIR)/%) --signoff-run $(SIGNOFF_OUT)

$(MARGIN_DIR)/%.tsv:
	$(HOLD_VIEW_$*) STAGE_OUT=$(MARGIN_DIR)/$* $(HOLD_TOOL_$*) scripts/stage_hold.tcl \
	    > $(MARGIN_DIR)/$*.log 2>&1 || { tail -20 $(MARGIN_DIR)/$*.log; exit 1; }
	@grep '^stage_hold: .* rows' $(MARGIN_DIR)/$*.log

