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

include tools/tools.mk

.PHONY: synth floorplan place equivalence early

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl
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

floorplan: $(FLOORPLAN_DEF)
place: $(PLACE_DEF)

$(ORFS_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(FUNC_SDC)
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $@
	cp $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc

$(FLOORPLAN_DEF): $(ORFS_RESULTS)/1_2_yosys.v flow/config.mk flow/floorplan.tcl flow/pdn.tcl
	rm -f $(ORFS_RESULTS)/2_* $(ORFS_RESULTS)/3_*
	$(ORFS_MAKE) floorplan
	mkdir -p $(dir $@)
	STAGE_DB=$(ORFS_RESULTS)/2_floorplan.odb STAGE_DEF=$@ $(LAYOUT_TOOL) flow/write_def.tcl

$(PLACE_DEF): $(FLOORPLAN_DEF) flow/scan_swap.tcl flow/scan_stitch.tcl
	rm -f $(ORFS_RESULTS)/3_*
	$(ORFS_MAKE) place
	mkdir -p $(dir $@)
	STAGE_DB=$(ORFS_RESULTS)/3_place.odb STAGE_DEF=$@ $(LAYOUT_TOOL) flow/write_def.tcl
	python3 scripts/check_floorplan.py $@ --config flow/config.mk

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
EQ_NETLIST ?= $(SYNTH_NETLIST)

equivalence: $(EQ_NETLIST)
	$(call run_equivalence,$(EQ_NETLIST))

early: $(PLACE_DEF)
	signoff run signoff/pte.toml --early $(PLACE_DEF)
