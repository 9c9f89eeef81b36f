# TOOLS
SYNTHESIS := gatesyn
LAYOUT := $(shell command -v laypnr)
EQUIVALENCE := eqcheck
THREADS ?= 8

# FLOW SET-UP
FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_VARIANT ?= base
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/fde/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/fde/$(FLOW_VARIANT)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(THREADS) \
  OPENROAD_EXE=$(LAYOUT) SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST)
flow_variable = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')

# SYNTHESIS
SYNTH_NETLIST := $(BUILD)/synth.v
SYNTH_STAGES := $(BUILD)/synth_stages

$(SYNTH_NETLIST): $(RTL_FILES) constraints/func.sdc tools/synth.tcl
	mkdir -p $(BUILD)
	SYNTH_TOP=fde SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=constraints/func.sdc \
	SYNTH_LIBS="$(call flow_variable,SLOW_LIB_FILES)" \
	SYNTH_LEFS="$(call flow_variable,TECH_LEF) $(call flow_variable,SC_LEF) $(call flow_variable,ADDITIONAL_LEFS)" \
	SYNTH_DONT_USE="$(call flow_variable,DONT_USE_CELLS)" \
	SYNTH_THREADS=$(THREADS) SYNTH_STAGES=$(SYNTH_STAGES) SYNTH_REPORTS=$(BUILD) SYNTH_NETLIST=$@.tmp \
	$(SYNTHESIS) tools/synth.tcl 2>&1 | tee $(BUILD)/synth.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@

# LAYOUT THROUGH GLOBAL PLACEMENT
# Each call of the stock flow would redo synthesis unless its two results are named as old.
FLOW_SYNTH_RESULTS = -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(FLOW_CONFIG)
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_WORK)/reports/asap7/fde/$(FLOW_VARIANT) $(FLOW_WORK)/objects/asap7/fde/$(FLOW_VARIANT)
	$(ORFS) synth

$(FLOW_RESULTS)/3_4_place_resized.odb: $(FLOW_RESULTS)/1_synth.odb $(wildcard flow/*.tcl) constraints/func.sdc
	$(ORFS) $(FLOW_SYNTH_RESULTS) $@
	@if grep -h -E 'WARNING STA-[0-9]+\] .*(not found|does nothing|no valid objects)' $(FLOW_LOGS)/*.log; then \
	  echo "A constraint matches nothing"; rm -f $@; exit 1; fi

PLACED_DEF := $(BUILD)/placed.def
PLACED_NETLIST := $(BUILD)/placed.v

$(PLACED_DEF): $(FLOW_RESULTS)/3_4_place_resized.odb tools/export.tcl
	EXPORT_DB=$< EXPORT_DEF=$@ EXPORT_NETLIST=$(PLACED_NETLIST) $(LAYOUT) -exit tools/export.tcl

# EQUIVALENCE
# The scan outputs are stitched by the layout and are not in the RTL, so both sides drop them,
# and scan shift is held off.
# eqcheck refuses paths through the build link, so it works in the real folder.
EQ_WORK = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/eqcheck

equivalence: $(PLACED_DEF)
	rm -rf $(EQ_WORK) && mkdir -p $(EQ_WORK)/in
	$(SYNTHESIS) ref --top fde $(foreach lib,$(call flow_variable,SLOW_LIB_FILES),--lib $(lib)) --remove-port scan_out \
	  -o $(EQ_WORK)/in/reference.v $(RTL_FILES)
	sed -E -e 's/^( *)output (.*)scan_out;/\1wire \2scan_out;/' -e '/^ *scan_out,$$/d' \
	  $(PLACED_NETLIST) > $(EQ_WORK)/in/placed.v
	cp -r $(SYNTH_STAGES) $(EQ_WORK)/in/stages
	printf '%s\n' \
	  "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/placed.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'fde'" "verilog_design2_top: 'fde'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(call flow_variable,SLOW_LIB_FILES),'$(lib)'))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" \
	  "clock: [clk, pclk]" "control_rule: off" "constants: {scan_en: 0, test_mode: 0}" \
	  "reset: {rst_n: 0, preset_n: 0}" "reset_cycles: 4" "unset_registers: chosen_after_reset" \
	  "hints: ['in/stages']" "threads: $(THREADS)" "budget_wall_s: 1800" \
	  "report_json: report.json" "log_file: eqcheck.log" > $(EQ_WORK)/job.yaml
	cd $(EQ_WORK) && $(EQUIVALENCE) --config job.yaml

comma := ,
space := $(subst ,, )
