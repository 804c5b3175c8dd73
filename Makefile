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
# Release 1.4: metal-only ECO on release 1.3's final database
# --------------------------------------------------------------------------
# The sources stay those of release 1.3, so the targets above still build
# it. The patch changes a copy of the RTL, the model and the cases. The
# ECO rewires spare cells of 1.3's final layout and routes only the nets
# whose pins change, on M1 to M4, while every other wire stays as it is.
.PHONY: eco-source eco-synth eco-changed eco-edits release-eco eco-equivalence eco-function eco-timing

RELEASE_PATCH   = eco/release_1.4.patch
RELEASE_BUILD   = $(BUILD)/release_1.4
RELEASE_SRC     = $(RELEASE_BUILD)/src
RELEASE_FOLDERS = rtl model tests
RELEASE_JSON    = $(RELEASE_SRC)/design.json
RELEASE_SYNTH   = $(RELEASE_BUILD)/synth/$(RTL_TOP).v
RELEASE_LAYOUT  = $(RELEASE_BUILD)/layout
RELEASE_CHANGED = $(RELEASE_LAYOUT)/changed.txt
RELEASE_EDITS   = $(RELEASE_LAYOUT)/edits.tsv
RELEASE_ROUTED  = $(RELEASE_LAYOUT)/routed.def
RELEASE_RESULTS = $(ORFS_WORK)/results/asap7/pte/release_1.4
RELEASE_DEF     = $(RELEASE_BUILD)/final/pte.def
RELEASE_NETLIST = $(RELEASE_BUILD)/final/pte.v
RELEASE_GDS     = $(RELEASE_BUILD)/final/pte.gds

include flow/spare_eco.mk

eco-source: $(RELEASE_JSON)
eco-changed: $(RELEASE_CHANGED)
eco-edits: $(RELEASE_EDITS)
release-eco: $(RELEASE_GDS)

$(RELEASE_BUILD)/source.stamp: FORCE
	mkdir -p $(RELEASE_BUILD)
	$(STAMP) $@ $(RELEASE_PATCH) design.json scripts/eco_design.py \
	    $(shell find $(RELEASE_FOLDERS) -type f -not -path '*/__pycache__/*' | sort)

$(RELEASE_JSON): $(RELEASE_BUILD)/source.stamp
	rm -rf $(RELEASE_SRC) && mkdir -p $(RELEASE_SRC)
	cp -r $(RELEASE_FOLDERS) design.json $(RELEASE_SRC)/
	patch -p1 -s -d $(RELEASE_SRC) --no-backup-if-mismatch < $(RELEASE_PATCH)
	cd $(RELEASE_SRC) && python3 tests/gen_cases.py > gen_cases.log
	python3 scripts/eco_design.py $(RELEASE_SRC) $(RELEASE_FOLDERS)

# Synthesis of the patched RTL, with release 1.3's script and settings
RELEASE_RTL = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RELEASE_JSON))

eco-synth: $(RELEASE_SYNTH)

$(RELEASE_BUILD)/synth/inputs.stamp: $(RELEASE_JSON) FORCE
	$(STAMP) $@ $(RELEASE_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk

$(RELEASE_SYNTH) eco-equivalence: private DESIGN_DIR = $(RELEASE_BUILD)
$(RELEASE_SYNTH) eco-equivalence: private RTL_FILES = $(RELEASE_RTL)

$(RELEASE_SYNTH): $(RELEASE_BUILD)/synth/inputs.stamp
	$(run_synthesis)

# The synthesized netlist of the patched RTL against that RTL. Sign-off's
# equiv check proves the ECO's netlist against this synthesized netlist.
# ECO_NETLIST=$(RELEASE_NETLIST) tries the ECO's netlist instead.
ECO_NETLIST ?= $(RELEASE_SYNTH)

eco-equivalence: $(ECO_NETLIST)
	$(call run_equivalence,$(ECO_NETLIST))

# The changed registers, each proved against release 1.3's final netlist.
# The ECO was planned and reviewed on release 1.3's final DEF, netlist and
# constraints of run r18, whose SHA-256 eco/release_1.3.sha256 holds, so a
# rebuilt database that differs stops it. The cone list beside it is what an all-layer ECO
# would add, and is not used.
$(RELEASE_LAYOUT)/changed.stamp: FORCE
	mkdir -p $(RELEASE_LAYOUT)
	$(STAMP) $@ scripts/eco_cones.py scripts/idle_power.py

$(RELEASE_CHANGED): $(RELEASE_SYNTH) $(FINAL_GDS) $(RELEASE_LAYOUT)/changed.stamp eco/release_1.3.sha256
	cd $(DESIGN_DIR) && sha256sum --check --quiet $(abspath eco/release_1.3.sha256) \
	    || { echo "the rebuilt release 1.3 views differ from run r18's"; exit 1; }
	python3 scripts/eco_cones.py --layout $(FINAL_NETLIST) --def $(FINAL_DEF) --new $(RELEASE_SYNTH) \
	    --liberty $(ASAP7_LIBS) --spares '^spare_[0-9]+_' --prove-all --changed $@.new \
	    --out $(RELEASE_LAYOUT)/cones.tsv > $(RELEASE_LAYOUT)/cones.log || { cat $(RELEASE_LAYOUT)/cones.log; exit 1; }
	grep -E '^(FIGURE|changed register)' $(RELEASE_LAYOUT)/cones.log
	mv $@.new $@

# The edit list: the change mapped onto unused spare cells, moving pins
# between nets alone
$(RELEASE_LAYOUT)/edits.stamp: FORCE
	mkdir -p $(RELEASE_LAYOUT)
	$(STAMP) $@ scripts/eco_spares.py scripts/eco_cones.py scripts/spare_nearest.py scripts/def_reader.py flow/spare_eco.mk

$(RELEASE_EDITS): $(RELEASE_CHANGED) $(RELEASE_LAYOUT)/edits.stamp
	python3 scripts/eco_spares.py --layout $(FINAL_NETLIST) --def $(FINAL_DEF) --new $(RELEASE_SYNTH) \
	    --liberty $(ASAP7_LIBS) --changed $(RELEASE_CHANGED) --lef $(PLATFORM_LEFS) --prefix $(ECO_PREFIX) \
	    --layers $(ECO_LAYERS) --out $@.new --report $(RELEASE_LAYOUT)/spares.tsv \
	    > $(RELEASE_LAYOUT)/spares.log || { cat $(RELEASE_LAYOUT)/spares.log; exit 1; }
	grep -v '^eco_spares: P is' $(RELEASE_LAYOUT)/spares.log
	mv $@.new $@

# Routing of the changed nets with every other net held, then their wiring
# spliced into 1.3's final DEF. A routing violation or an antenna on a
# changed net stops the ECO.
$(RELEASE_LAYOUT)/layout.stamp: FORCE
	mkdir -p $(RELEASE_LAYOUT)
	$(STAMP) $@ flow/spare_route.tcl flow/kit.tcl scripts/eco_splice.py flow/def_to_db.tcl scripts/eco_layers.py \
	    flow/spare_eco.mk

$(RELEASE_ROUTED): $(RELEASE_EDITS) $(RELEASE_LAYOUT)/layout.stamp
	ECO_START_DEF=$(FINAL_DEF) ECO_EDITS=$(RELEASE_EDITS) ECO_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) \
	    ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_DRC_REPORT=$(RELEASE_LAYOUT)/drc.rpt ECO_ROUTED_DEF=$@.new \
	    ECO_NETS=$(RELEASE_LAYOUT)/nets.txt \
	    $(LAYOUT_TOOL) flow/spare_route.tcl > $(RELEASE_LAYOUT)/route.log 2>&1 \
	    || { tail -30 $(RELEASE_LAYOUT)/route.log; exit 1; }
	grep -E '^spare_route: [0-9]+ nets|DRT-0199' $(RELEASE_LAYOUT)/route.log | tail -3
	test ! -s $(RELEASE_LAYOUT)/drc.rpt || { echo "routing violations left: $(RELEASE_LAYOUT)/drc.rpt"; exit 1; }
	! grep -E '^spare_route: antenna \S+ [1-9]' $(RELEASE_LAYOUT)/route.log
	mv $@.new $@

$(RELEASE_RESULTS)/6_1_fill.odb: $(RELEASE_ROUTED)
	mkdir -p $(RELEASE_RESULTS)
	rm -f $(RELEASE_RESULTS)/6_*
	python3 scripts/eco_splice.py $(FINAL_DEF) $(RELEASE_ROUTED) $(RELEASE_LAYOUT)/nets.txt $(RELEASE_LAYOUT)/pte.def
	cp $(ORFS_RESULTS)/6_final.sdc $(RELEASE_RESULTS)/6_1_fill.sdc
	STAGE_DEF=$(RELEASE_LAYOUT)/pte.def STAGE_DB=$@ $(LAYOUT_TOOL) flow/def_to_db.tcl > $(RELEASE_LAYOUT)/db.log 2>&1 \
	    || { tail -20 $(RELEASE_LAYOUT)/db.log; exit 1; }

# The ECO's database takes the place of the fill stage's in a flow variant
# of its own, whose final report and GDS merge are the flow's. The GDS is
# written last, once the final DEF has passed the layer check.
$(RELEASE_GDS): $(RELEASE_RESULTS)/6_1_fill.odb
	$(ORFS_MAKE) FLOW_VARIANT=release_1.4 do-6_report do-gds
	mkdir -p $(dir $@)
	STAGE_DB=$(RELEASE_RESULTS)/6_final.odb STAGE_DEF=$(RELEASE_DEF) $(LAYOUT_TOOL) flow/write_def.tcl
	cp $(RELEASE_RESULTS)/6_final.v $(RELEASE_NETLIST)
	python3 scripts/eco_layers.py $(FINAL_DEF) $(RELEASE_DEF) --nets $(RELEASE_LAYOUT)/nets.txt \
	    --layers $(ECO_MASKS) > $(RELEASE_LAYOUT)/layers.txt || { cat $(RELEASE_LAYOUT)/layers.txt; exit 1; }
	grep -E '^(eco_layers|layers changed)' $(RELEASE_LAYOUT)/layers.txt
	cp $(RELEASE_RESULTS)/6_final.gds $@

$(RELEASE_DEF) $(RELEASE_NETLIST): $(RELEASE_GDS)

# Slack through each used spare cell and rerouted net, in both modes at SS
# and FF, with the ECO's own extraction
ECO_TIMING_DIR = $(RELEASE_LAYOUT)/timing

eco-timing: $(RELEASE_GDS)
	rm -rf $(ECO_TIMING_DIR) && mkdir -p $(ECO_TIMING_DIR)
	cut -f1 $(RELEASE_LAYOUT)/spares.tsv | tail -n +2 > $(ECO_TIMING_DIR)/cells.txt
	for mode in func shift; do for corner in SS FF; do \
	    TIMING_DB=$(RELEASE_RESULTS)/6_final.odb TIMING_SPEF=$(ECO_TIMING_DIR)/eco.spef TIMING_CORNER=$$corner \
	    TIMING_SDC=constraints/pte_$$mode.sdc TIMING_CELLS=$(ECO_TIMING_DIR)/cells.txt \
	    TIMING_NETS=$(RELEASE_LAYOUT)/nets.txt TIMING_OUT=$(ECO_TIMING_DIR)/$${mode}_$$corner.tsv \
	    $(LAYOUT_TOOL) flow/spare_timing.tcl > $(ECO_TIMING_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_TIMING_DIR)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(ECO_TIMING_DIR)/func_SS.tsv; tail -n +2 -q $(ECO_TIMING_DIR)/func_FF.tsv $(ECO_TIMING_DIR)/shift_SS.tsv $(ECO_TIMING_DIR)/shift_FF.tsv

# --------------------------------------------------------------------------
# Released views
# --------------------------------------------------------------------------
# Sign-off, the own checks, the hand-off and the reports below read the
# views of one release: 1.4 by default, and with RELEASE=1.3 the layout of
# release 1.3 alone.
RELEASE ?= 1.4

ifeq ($(RELEASE),1.4)
SIGNOFF_CONFIG = signoff/pte_eco.toml
SIGNOFF_OUT    = $(BUILD)/signoff/pte_eco
VIEW_DB        = $(RELEASE_RESULTS)/6_final.odb
VIEW_DEF       = $(RELEASE_DEF)
VIEW_NETLIST   = $(RELEASE_NETLIST)
VIEW_GDS       = $(RELEASE_GDS)
VIEW_JSON      = $(RELEASE_JSON)
VIEW_RTL       = $(RELEASE_SRC)
VIEW_DIR       = $(RELEASE_BUILD)
else ifeq ($(RELEASE),1.3)
SIGNOFF_CONFIG = signoff/pte.toml
SIGNOFF_OUT    = $(BUILD)/signoff/pte
VIEW_DB        = $(ORFS_RESULTS)/6_final.odb
VIEW_DEF       = $(FINAL_DEF)
VIEW_NETLIST   = $(FINAL_NETLIST)
VIEW_GDS       = $(FINAL_GDS)
VIEW_JSON      = design.json
VIEW_RTL       = .
VIEW_DIR       = $(DESIGN_DIR)
else
$(error RELEASE is 1.3 or 1.4)
endif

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
# estimated from placement as the tree stage estimates them
.PHONY: tree-power

TREE_POWER_DIR = $(DESIGN_DIR)/tree_power

tree-power:
	rm -rf $(TREE_POWER_DIR) && mkdir -p $(TREE_POWER_DIR)
	STAGE_DB=$(ORFS_RESULTS)/4_cts.odb STAGE_SDC=$(ORFS_RESULTS)/4_cts.sdc STAGE_OUT=$(abspath $(TREE_POWER_DIR)) \
	    $(LAYOUT_TOOL) flow/tree_parasitics.tcl > $(TREE_POWER_DIR)/parasitics.log 2>&1 \
	    || { tail -20 $(TREE_POWER_DIR)/parasitics.log; exit 1; }
	python3 scripts/idle_power.py --netlist $(TREE_POWER_DIR)/pte.v --spef $(TREE_POWER_DIR)/pte.spef \
	    --out $(TREE_POWER_DIR)/power --threads $(POWER_THREADS)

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
.PHONY: cases test signoff-function eco-function check-place ci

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

# Release 1.4's function checks run on the patched copy of the sources.
eco-function: $(RELEASE_JSON)
	signoff run signoff/pte_eco.toml --only lock,design,bench --out $(BUILD)/signoff/eco_function

ci: test signoff-function eco-function place check-place equivalence eco-equivalence early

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
# obstructions follow the wires. Release 1.3's abstract has release 1.2's
# pins and size, so the list serves 1.4 too. LEF_BASE is an earlier
# release's hand-off abstract, or the pin list made from release 1.2's.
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

.PHONY: $(OWN_CHECKS)

own-checks: $(OWN_CHECKS)

own-clock:
	DESIGN_DEF=$(VIEW_DEF) DESIGN_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef DESIGN_SDC=$(FUNC_SDC) \
	    openroad -no_init -threads $(THREADS) -exit scripts/clock_targets.tcl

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
# without them within the release's 11,800 um2. In release 1.4 the cells
# that the ECO wires in are held to its edit list.
OWN_SPARES_USED = $(if $(filter 1.4,$(RELEASE)),--used $(RELEASE_EDITS))

own-spares:
	$(SPARE_CHECK) $(VIEW_DEF) --placed $(PLACE_DEF) --max-area 11800 $(OWN_SPARES_USED) $(SPARE_CHECK_OPTIONS)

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

