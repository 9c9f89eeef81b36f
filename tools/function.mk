# FUNCTIONAL ECO
# The router edits the routed database of the timing ECO, and the stock flow's GDS step streams
# the result under the variant production.
$(FUNCTION_FLOW_RESULTS)/6_final.odb: $(FUNCTION_START_DB) $(FUNCTION_SCRIPTS) $(ECO_SDC) constraints/func.sdc \
  constraints/shift.sdc $(ECO_LIBERTY)/done
	rm -rf $(FUNCTION_FLOW_RESULTS) $(FUNCTION_FLOW_LOGS) $(FUNCTION_FLOW_REPORTS) $(FLOW_WORK)/objects/asap7/fde/$(FUNCTION_VARIANT)
	mkdir -p $(FUNCTION_FLOW_RESULTS) $(FUNCTION_FLOW_LOGS) $(FUNCTION_FLOW_REPORTS) $(FLOW_WORK)/objects/asap7/fde/$(FUNCTION_VARIANT)
	set -o pipefail; $(FUNCTION_ENVIRONMENT) $(LAYOUT) -threads $(THREADS) -exit eco/function.tcl 2>&1 | tee $(FUNCTION_FLOW_LOGS)/function.log
	@grep -E '^FUNCTION (timing|cells|nets|wire)' $(FUNCTION_FLOW_LOGS)/function.log

$(FUNCTION_FLOW_RESULTS)/6_final.gds: $(FUNCTION_FLOW_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=$(FUNCTION_VARIANT) do-gds

# SCOPE OF THE FUNCTIONAL ECO
# The ECO netlist against the production netlist of release 1.0, register by register, scan
# included. The equivalence tool sweeps every compare point once and lists those that differ;
# the check passes only if they are exactly the intended ones and none is left undecided.
SCOPE_GOLDEN ?= $(ECO_NETLIST)
SCOPE_CANDIDATE ?= $(FUNCTION_NETLIST)
SCOPE_WORK = $(shell mkdir -p $(PRODUCTION) && cd $(PRODUCTION) && pwd -P)/scope
SCOPE_POINTS ?= error_energy\[[0-3]\]\[[0-9]+\] u_regs\.apb_rdata\[[01]\]
SCOPE_COUNT ?= 126

.PHONY: function-scope
function-scope:
	@for file in $(SCOPE_GOLDEN) $(SCOPE_CANDIDATE); do test -f $$file || { echo "function-scope: $$file is missing"; exit 1; }; done
	rm -rf $(SCOPE_WORK) && mkdir -p $(SCOPE_WORK)/in
	cp $(SCOPE_GOLDEN) $(SCOPE_WORK)/in/release.v
	cp $(SCOPE_CANDIDATE) $(SCOPE_WORK)/in/eco.v
	printf '%s\n' \
	  "input_paths: ['in/release.v', 'in/eco.v']" \
	  "verilog_design1_top: 'fde'" "verilog_design2_top: 'fde'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(call flow_variable,SLOW_LIB_FILES),'$(lib)'))]" \
	  "registers: paired" "mode: strict" "search: points" \
	  "clock: [clk, pclk]" "control_rule: off" \
	  "threads: $(THREADS)" "budget_wall_s: 1200" \
	  "report_json: report.json" "log_file: eqcheck.log" > $(SCOPE_WORK)/job.yaml
	cd $(SCOPE_WORK) && { $(EQUIVALENCE) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
	grep -E 'Verdict' $(SCOPE_WORK)/run.log
	python3 tools/eco_scope.py $(SCOPE_WORK)/report.json $(SCOPE_WORK)/exit_code $(SCOPE_COUNT) $(foreach point,$(SCOPE_POINTS),'$(point)')
