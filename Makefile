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

.PHONY: synth floorplan place equivalence early FORCE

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
	$(STAMP) $@ flow/config.mk flow/floorplan.tcl flow/pdn.tcl

$(DESIGN_DIR)/place/inputs.stamp: FORCE
	$(STAMP) $@ flow/scan_swap.tcl flow/scan_stitch.tcl

$(FLOORPLAN_DEF): $(ORFS_RESULTS)/1_2_yosys.v $(DESIGN_DIR)/floorplan/inputs.stamp
	rm -f $(ORFS_RESULTS)/2_* $(ORFS_RESULTS)/3_*
	$(ORFS_MAKE) floorplan
	mkdir -p $(dir $@)
	STAGE_DB=$(ORFS_RESULTS)/2_floorplan.odb STAGE_DEF=$@ $(LAYOUT_TOOL) flow/write_def.tcl

$(PLACE_DEF): $(FLOORPLAN_DEF) $(DESIGN_DIR)/place/inputs.stamp
	rm -f $(ORFS_RESULTS)/3_*
	$(ORFS_MAKE) place
	mkdir -p $(dir $@)
	STAGE_DB=$(ORFS_RESULTS)/3_place.odb STAGE_DEF=$@ STAGE_VERILOG=$(PLACE_NETLIST) $(LAYOUT_TOOL) flow/write_def.tcl
	python3 scripts/check_floorplan.py $@ --config flow/config.mk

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

SIGNOFF_FUNCTION = lock,design,bench,mutants

signoff-function:
	signoff run signoff/pte.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function

check-place: $(PLACE_DEF)
	python3 scripts/check_floorplan.py $(PLACE_DEF) --config flow/config.mk
	python3 scripts/vt_mix.py $(PLACE_DEF)

early: $(PLACE_DEF)
	signoff run signoff/pte.toml --early $(PLACE_DEF) --out $(BUILD)/signoff/early

ci: test signoff-function place check-place equivalence early
