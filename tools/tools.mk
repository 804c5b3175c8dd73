# ==========================================================================
# tools.mk  Tool paths and calls for synthesis, layout and equivalence
# ==========================================================================
# Included by the top Makefile, which sets BUILD, DESIGN_DIR, THREADS,
# RTL_TOP, RTL_FILES, RTL_INCLUDES and RTL_DEFINES.

GATESYN      ?= gatesyn
LAYPNR       ?= /usr/local/bin/laypnr
EQCHECK      ?= eqcheck

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
SYNTH_DIR     = $(DESIGN_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(RTL_TOP).v

define run_synthesis
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP='$(RTL_TOP)' SYNTH_FILES='$(RTL_FILES)' SYNTH_INCLUDES='$(RTL_INCLUDES)' \
	SYNTH_DEFINES='$(RTL_DEFINES)' SYNTH_SDC='$(abspath $(FUNC_SDC))' \
	SYNTH_OUT='$(abspath $(SYNTH_DIR))' SYNTH_THREADS=$(THREADS) \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log || true
endef

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------
# The stock flow runs on laypnr, which reads OpenROAD's commands and
# variables. Its databases are laypnr's own, so DEF is written from it.
# laypnr's own options for the later stages come in through one hook.
FLOW_TOOL = OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
            ROUTER_SETTINGS_TCL=$(abspath tools/layout_options.tcl)
LAYOUT_TOOL = $(LAYPNR) -no_init -threads $(THREADS) -exit

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------
# The reference is the RTL with the scan outputs taken off, and scan_en is
# held at 0. eqcheck refuses inputs in its working folder and paths through
# links, so it runs in the real folder with its inputs one level down.
EQ_DIR = $(DESIGN_DIR)/eqcheck

define run_equivalence
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(RTL_TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	    --remove-port scan_out -o $(EQ_DIR)/in/reference.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	python3 scripts/drop_ports.py scan_out $(1) $(EQ_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(RTL_TOP)'" \
	    "verilog_design2_top: '$(RTL_TOP)'" \
	    "liberty_files: [$(shell echo $(EQ_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [core_clk, axi_clk, ts_clk, syn_clk]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 1800" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQCHECK) --config job.yaml
endef

ASAP7_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS    = $(foreach vt,L R SL,$(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                 $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                 $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                 $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
             $(foreach vt,L R SL,$(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
             $(foreach macro,fakeram7_128x64 fakeregfile_32x46 fakeram_256x64,$(ASAP7_LIBS)/$(macro).lib)
