# ==========================================================================
# config.mk  OpenROAD flow settings of pte
# ==========================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow

# --------------------------------------------------------------------------
# Design and kit
# --------------------------------------------------------------------------
export DESIGN_NAME     = pte
export DESIGN_NICKNAME = pte
export PLATFORM        = asap7

# The netlist comes from the project's own synthesis step.
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/pte_func.sdc

# Flip-flops and clock buffers take the first flavour.
export ASAP7_USE_VT        = LVT RVT SLVT

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
MACROS = fakeram7_128x64 fakeregfile_32x46 fakeram_256x64

export ADDITIONAL_LEFS  = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY  = fake.*

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------
# Repair sees SS and FF together. The macros have one typical view, which
# stands in at both corners.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# floorplan.tcl sizes the outline before initialize_floorplan and places
# macros, taps, clock gates and pins after it, the pins from pins.csv. The
# reserved M7 tracks are blocked after the power grid is built.
export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/floorplan.tcl
export PIN_ORDER_FILE      = $(FLOW_SCRIPTS)/pins.csv
export TAPCELL_TCL         = $(SCRIPTS_DIR)/noop.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/reserved_tracks.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
export PLACE_DENSITY                = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL        = $(FLOW_SCRIPTS)/global_place.tcl

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# The hold margin differs by stage. The Makefile passes each stage its own
# from hold_margins.mk.
export SETUP_SLACK_MARGIN  = 0
export TNS_END_PERCENT     = 100
export SKIP_REPORT_METRICS = 1

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# cts.tcl builds the core_clk trunk and names the nets for the tree
# builder. Port budgets follow the tree, so timing is repaired only after
# cts_repair.tcl has read the constraints again. SDC_FILE is unset by
# then, so the path goes under a name of its own.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE          = $(PROJECT_ROOT)/constraints/pte_func.sdc

# --------------------------------------------------------------------------
# Finishing
# --------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the final
# report's power grid analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl
