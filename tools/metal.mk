# METAL ECO
# The router edits the stepping's routed database, and the stock flow's GDS step streams the
# result under the variant lp_metal.
$(METAL_FLOW_RESULTS)/6_final.odb: $(METAL_START_STAMP) $(METAL_SCRIPTS) $(ECO_SDC) constraints/func.sdc \
  constraints/shift.sdc $(ECO_LIBERTY)/done
	rm -rf $(METAL_FLOW_RESULTS) $(METAL_FLOW_LOGS) $(METAL_FLOW_REPORTS) $(FLOW_WORK)/objects/asap7/fde/$(METAL_VARIANT)
	mkdir -p $(METAL_FLOW_RESULTS) $(METAL_FLOW_LOGS) $(METAL_FLOW_REPORTS) $(FLOW_WORK)/objects/asap7/fde/$(METAL_VARIANT)
	set -o pipefail; $(METAL_ENVIRONMENT) $(LAYOUT) -threads $(THREADS) -exit eco/metal.tcl 2>&1 | tee $(METAL_FLOW_LOGS)/metal.log
	@grep -E '^METAL (timing:|cells|nets|wire|checks|spares left)' $(METAL_FLOW_LOGS)/metal.log

$(METAL_FLOW_RESULTS)/6_final.gds: FLOW_CONFIG = $(CURDIR)/lp/config.mk
$(METAL_FLOW_RESULTS)/6_final.gds: $(METAL_FLOW_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=$(METAL_VARIANT) do-gds
