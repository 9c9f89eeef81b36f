# PRODUCTION ECO
# The router runs the ECO on the base's routed database, and the stock flow's GDS step streams
# the result under the variant eco.
$(ECO_FLOW_RESULTS)/6_final.odb: $(FLOW_LOGS)/6_report.log $(ECO_SCRIPTS) $(ECO_SDC) constraints/func.sdc constraints/shift.sdc \
  flow/fastroute.tcl $(ECO_LIBERTY)/done
	rm -rf $(ECO_FLOW_RESULTS) $(ECO_FLOW_LOGS) $(ECO_FLOW_REPORTS) $(FLOW_WORK)/objects/asap7/fde/$(ECO_VARIANT)
	mkdir -p $(ECO_FLOW_RESULTS) $(ECO_FLOW_LOGS) $(ECO_FLOW_REPORTS) $(FLOW_WORK)/objects/asap7/fde/$(ECO_VARIANT)
	set -o pipefail; $(ECO_ENVIRONMENT) $(LAYOUT) -threads $(THREADS) -exit eco/eco.tcl 2>&1 | tee $(ECO_FLOW_LOGS)/eco.log
	@grep -E '^ECO (figures|cells|nets)' $(ECO_FLOW_LOGS)/eco.log

$(ECO_FLOW_RESULTS)/6_final.gds: $(ECO_FLOW_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

# EQUIVALENCE OF THE ECO
# The ECO netlist against the base's final netlist, register by register, with scan shift and
# the scan ports compared too, since the ECO may buffer the chains.
ECO_EQ_WORK = $(shell mkdir -p $(ECO_WORK) && cd $(ECO_WORK) && pwd -P)/eqcheck

.PHONY: eco-equivalence
eco-equivalence: $(ECO_NETLIST) $(FINAL_NETLIST)
	rm -rf $(ECO_EQ_WORK) && mkdir -p $(ECO_EQ_WORK)/in
	cp $(FINAL_NETLIST) $(ECO_EQ_WORK)/in/base.v
	cp $(ECO_NETLIST) $(ECO_EQ_WORK)/in/eco.v
	printf '%s\n' \
	  "input_paths: ['in/base.v', 'in/eco.v']" \
	  "verilog_design1_top: 'fde'" "verilog_design2_top: 'fde'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(call flow_variable,SLOW_LIB_FILES),'$(lib)'))]" \
	  "registers: paired" "mode: strict" \
	  "clock: [clk, pclk]" "control_rule: off" \
	  "threads: $(THREADS)" "budget_wall_s: 1200" \
	  "report_json: report.json" "log_file: eqcheck.log" > $(ECO_EQ_WORK)/job.yaml
	cd $(ECO_EQ_WORK) && $(EQUIVALENCE) --config job.yaml
