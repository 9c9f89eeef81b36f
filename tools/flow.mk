# TOOLS
SYNTHESIS := gatesyn
LAYOUT := $(shell command -v laypnr)
EQUIVALENCE := eqcheck
THREADS ?= 8

# FLOW SET-UP
FLOW_CONFIG ?= $(CURDIR)/flow/config.mk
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

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl
	mkdir -p $(BUILD)
	SYNTH_TOP=fde SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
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

# A stage is redone when the content of its hooks changes, not their dates: each stage depends
# on a stamp of their checksums, which is rewritten only when a checksum differs. A variant's
# own hooks are added by EXTRA_PLACE_HOOKS and EXTRA_CTS_HOOKS.
stage_stamp = $(BUILD)/stamps/$(1).sha
define stamp_rule
$(call stage_stamp,$(1)): $(2)
	@mkdir -p $$(dir $$@)
	@sha256sum $$^ > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
PLACE_HOOKS = $(addprefix flow/,outline.tcl scan_replace.tcl macros.tcl channel_taps.tcl pdn.tcl \
  scan_stitch.tcl pins.tcl test_inputs.tcl place_checks.tcl fastroute.tcl) $(FUNC_SDC) $(EXTRA_PLACE_HOOKS)
$(eval $(call stamp_rule,place,$(PLACE_HOOKS)))
$(eval $(call stamp_rule,cts,flow/cts_setup.tcl flow/cts_finish.tcl $(FUNC_SDC) $(SHIFT_SDC) $(EXTRA_CTS_HOOKS)))
$(eval $(call stamp_rule,grt,flow/fastroute.tcl flow/route_gate.tcl))
$(eval $(call stamp_rule,final,flow/final_rc.tcl flow/final_corners.tcl))

# The stock flow does not see its hooks change, so floorplan and placement results go first.
$(FLOW_RESULTS)/3_4_place_resized.odb: $(FLOW_RESULTS)/1_synth.odb $(call stage_stamp,place)
	rm -f $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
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

# The reference holds x only where an index could pass the end of a table or of a three-entry
# array, which no reachable state does, so synthesis may choose any value there (golden_x).
# $(1): the reference's RTL files, $(2): the netlist, $(3): synthesis's stages of that netlist,
# $(4): set where the netlist's scan outputs are stitched and are taken off both sides.
define equivalence_job
	rm -rf $(EQ_WORK) && mkdir -p $(EQ_WORK)/in
	$(SYNTHESIS) ref --top fde $(foreach lib,$(call flow_variable,SLOW_LIB_FILES),--lib $(lib)) $(if $(4),--remove-port scan_out) \
	  -o $(EQ_WORK)/in/reference.v $(1)
	$(if $(4),sed -E -e 's/^( *)output (.*)scan_out;/\1wire \2scan_out;/' -e '/^ *scan_out$(comma)$$/d',cat) \
	  $(2) > $(EQ_WORK)/in/placed.v
	cp -r $(3) $(EQ_WORK)/in/stages
	printf '%s\n' \
	  "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/placed.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'fde'" "verilog_design2_top: 'fde'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(call flow_variable,SLOW_LIB_FILES),'$(lib)'))]" \
	  "mode: replace" "golden_x: dont_care" "coarse_cells: true" \
	  "clock: [clk, pclk]" "control_rule: off" "constants: {scan_en: 0, test_mode: 0}" \
	  "reset: {rst_n: 0, preset_n: 0}" "reset_cycles: 4" "unset_registers: chosen_after_reset" \
	  "hints: ['in/stages']" "threads: $(THREADS)" "budget_wall_s: 1200" \
	  "report_json: report.json" "log_file: eqcheck.log" > $(EQ_WORK)/job.yaml
	cd $(EQ_WORK) && $(EQUIVALENCE) --config job.yaml
endef

equivalence: $(PLACED_DEF)
	$(call equivalence_job,$(RTL_FILES),$(PLACED_NETLIST),$(SYNTH_STAGES),stitched)

# One RTL against another: the netlist synthesized from RTL_FILES, whose scan outputs are
# still tied low as in the RTL, against the reference EQ_REFERENCE_FILES.
EQ_REFERENCE_FILES ?= $(RTL_FILES)

equivalence-rtl: $(SYNTH_NETLIST)
	$(call equivalence_job,$(EQ_REFERENCE_FILES),$(SYNTH_NETLIST),$(SYNTH_STAGES))

# One synthesized netlist against another, both from the same synthesis script but from
# different RTL: the netlist of BUILD (candidate) against EQ_GOLDEN_NETLIST (golden). Registers
# are free, since a clock gate that logic holds open may stand in one netlist alone, and the run
# starts from the reset with one tick of each clock. Scan shift is held off; the scan outputs are
# tied low in both, as in the RTL. The golden netlist is built beforehand by the caller, since
# this make's RTL_FILES are the candidate's. With EQ_EXPECT=differ the target passes only where the tool
# finds a difference (exit 1): no answer or a refused job fails it too.
EQ_NETLISTS_WORK = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/eqcheck-netlists

.PHONY: equivalence-netlists
equivalence-netlists: $(SYNTH_NETLIST)
	@test -f "$(EQ_GOLDEN_NETLIST)" || { echo "equivalence-netlists: the golden netlist '$(EQ_GOLDEN_NETLIST)' is missing"; exit 1; }
	rm -rf $(EQ_NETLISTS_WORK) && mkdir -p $(EQ_NETLISTS_WORK)/in
	cp $(EQ_GOLDEN_NETLIST) $(EQ_NETLISTS_WORK)/in/golden.v
	cp $(SYNTH_NETLIST) $(EQ_NETLISTS_WORK)/in/candidate.v
	printf '%s\n' \
	  "input_paths: ['in/golden.v', 'in/candidate.v']" \
	  "verilog_design1_top: 'fde'" "verilog_design2_top: 'fde'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(call flow_variable,SLOW_LIB_FILES),'$(lib)'))]" \
	  "mode: replace" "clock: [clk, pclk]" "control_rule: off" "constants: {scan_en: 0, test_mode: 0}" \
	  "reset: {rst_n: 0, preset_n: 0}" "reset_cycles: 1" "settle_on: two_clocks" \
	  "unset_registers: chosen_after_reset" \
	  "threads: $(THREADS)" "budget_wall_s: 1200" \
	  "report_json: report.json" "log_file: eqcheck.log" > $(EQ_NETLISTS_WORK)/job.yaml
	@cd $(EQ_NETLISTS_WORK) && status=0 && { $(EQUIVALENCE) --config job.yaml || status=$$?; }; \
	if [ "$(EQ_EXPECT)" != differ ]; then exit $$status; fi; \
	if [ $$status -ne 1 ]; then echo "equivalence-netlists: a difference was expected (exit 1), the tool gave exit $$status"; exit 1; fi; \
	echo "equivalence-netlists: the netlists differ, as expected"

comma := ,
space := $(subst ,, )

# LAYOUT AFTER PLACEMENT
# Each stage starts from the database that the one before saved, and is redone only when that
# database or its own hooks change. The do- targets of the stock flow skip its own dependency
# checks, which would reach back to synthesis.
FLOW_STAGE = $(ORFS) $(FLOW_SYNTH_RESULTS)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_4_place_resized.odb
	$(FLOW_STAGE) do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(call stage_stamp,cts)
	$(FLOW_STAGE) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(call stage_stamp,grt)
	$(FLOW_STAGE) do-5_1_grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_STAGE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_LOGS)/6_report.log: $(FLOW_RESULTS)/5_route.odb $(call stage_stamp,final)
	$(FLOW_STAGE) do-finish

$(FLOW_RESULTS)/6_final.gds: $(FLOW_LOGS)/6_report.log
	$(FLOW_STAGE) do-gds

# HAND-OFF VIEWS
FINAL_DEF := $(BUILD)/final.def
FINAL_GDS := $(BUILD)/final.gds
FINAL_NETLIST := $(BUILD)/final.v
FINAL_SDC := $(BUILD)/final.sdc

$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SDC): $(FLOW_LOGS)/6_report.log
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(FLOW_RESULTS)/6_final.v $(FINAL_NETLIST)
	cp $(FLOW_RESULTS)/6_final.sdc $(FINAL_SDC)

$(FINAL_GDS): $(FLOW_RESULTS)/6_final.gds
	cp $< $@

# SIMULATION
SIMULATOR := poppy
KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
MACRO_MODELS = $(sort $(wildcard macros/*.sv))

# Scan shift through every chain of the netlist, against the chains traced in the DEF.
# The kit's models are RVT only, so a copy of the netlist takes every flavor as RVT.
SCAN_WORK = $(BUILD)/scan_shift

scan-shift:
	@for file in $(CHECKED_DEF) $(CHECKED_NETLIST); do test -f $$file || { echo "scan-shift: $$file is missing"; exit 1; }; done
	rm -rf $(SCAN_WORK) && mkdir -p $(SCAN_WORK)
	set -o pipefail; SCAN_LEFS="$(LEFS)" SCAN_DEF=$(CHECKED_DEF) SCAN_CHAIN_FILE=$(SCAN_WORK)/chains.txt \
	openroad -exit -no_init scripts/scan_chains.tcl | grep -E '^(Scan chain|FAIL)'; test -s $(SCAN_WORK)/chains.txt
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(CHECKED_NETLIST) > $(SCAN_WORK)/netlist.v
	set -o pipefail; $(SIMULATOR) sim --top scan_shift -nospecify --threads 3 $(KIT_MODELS) $(MACRO_MODELS) $(SCAN_WORK)/netlist.v \
	  scripts/scan_shift.sv +chains=$(SCAN_WORK)/chains.txt | tee $(SCAN_WORK)/simulation.log | grep -v warning
	grep -q '^SCAN SHIFT PASS' $(SCAN_WORK)/simulation.log

# No control output may be unknown after both resets, on the RTL or on a netlist.
X_NETLIST ?= $(SYNTH_NETLIST)
X_WORK = $(BUILD)/x_check

x-check:
	rm -rf $(X_WORK) && mkdir -p $(X_WORK)
	set -o pipefail; $(SIMULATOR) sim --top x_check --threads 3 $(RTL_FILES) $(MACRO_MODELS) tb/cells/*.sv \
	  scripts/x_check.sv | tee $(X_WORK)/simulation.log | grep -v warning
	grep -q '^X CHECK PASS' $(X_WORK)/simulation.log

x-check-netlist:
	@test -f $(X_NETLIST) || { echo "x-check-netlist: $(X_NETLIST) is missing"; exit 1; }
	rm -rf $(X_WORK) && mkdir -p $(X_WORK)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(X_NETLIST) > $(X_WORK)/netlist.v
	set -o pipefail; $(SIMULATOR) sim --top x_check -nospecify --threads 3 $(KIT_MODELS) $(MACRO_MODELS) $(X_WORK)/netlist.v \
	  scripts/x_check.sv | tee $(X_WORK)/simulation.log | grep -v warning
	grep -q '^X CHECK PASS' $(X_WORK)/simulation.log

# Unit tests of the register block and of the status crossing alone, with an unknown clk reset
# at the crossing's launch edges.
unit-tests:
	cd tests/unit/regs && set -o pipefail && $(SIMULATOR) sim -f files.f --top tb_regs | grep -v warning
	cd tests/unit/status_cdc && set -o pipefail && $(SIMULATOR) sim -f files.f --top tb_status_cdc | grep -v warning

# The bench's reset_apb run with the long preset_n holds of tb/preset_hold.patch, on a patched
# copy of the bench, since the bench itself is locked.
PRESET_WORK = $(BUILD)/preset_bench

preset-bench:
	rm -rf $(PRESET_WORK) && mkdir -p $(PRESET_WORK)
	cp -r tb $(PRESET_WORK)/
	patch -d $(PRESET_WORK) -p1 --forward --no-backup-if-mismatch --reject-file=- < tb/preset_hold.patch
	set -o pipefail; $(SIMULATOR) sim --top fde_tb --threads 3 $(RTL_FILES) $(MACRO_MODELS) tb/cells/*.sv \
	  $(PRESET_WORK)/tb/fde_tb.sv +test=reset_apb +period_ns=0.8888 | tee $(PRESET_WORK)/simulation.log | grep -v warning
	grep -q '^BENCH PASS' $(PRESET_WORK)/simulation.log

# DESIGN REPAIR ALONE
# The placement buffers of a saved global placement are taken out and design repair alone
# buffers that placement again, under the flow's margins (scripts/repair_alone.tcl).
REPAIR_DB ?= $(FLOW_RESULTS)/3_3_place_gp.odb

repair-alone:
	@test -f $(REPAIR_DB) || { echo "repair-alone: $(REPAIR_DB) is missing"; exit 1; }
	set -o pipefail; REPAIR_DB=$(REPAIR_DB) REPAIR_SDC=$(FLOW_RESULTS)/2_floorplan.sdc \
	REPAIR_LIBS="$(call flow_variable,SLOW_LIB_FILES)" REPAIR_RC=$(call flow_variable,SET_RC_TCL) \
	REPAIR_DONT_USE="$(call flow_variable,DONT_USE_CELLS)" REPAIR_SLEW_MARGIN=$(call flow_variable,SLEW_MARGIN) \
	REPAIR_CAP_MARGIN=$(call flow_variable,CAP_MARGIN) \
	$(LAYOUT) -threads $(THREADS) -exit scripts/repair_alone.tcl | grep -E '^(Placement buffers|Design repair alone|Error)'
