# HAND-OFF VIEWS
# laypnr reads its own database, which OpenROAD cannot, and writes the abstract, the
# constraints of each mode and a timing model for each corner. Its models agreed with flat
# timing of the routed netlist within 1 ps at every port but the resets, where OpenROAD's
# write_timing_model was 20 ps off at an input and 55 ps at an output's early arc.
handoff_layout = $(LAYOUT) -threads $(HANDOFF_THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

$(HANDOFF)/fde.lef: $(HANDOFF_DB) handoff/abstract.tcl | $(HANDOFF_LOGS)
	HANDOFF_DB=$< HANDOFF_LEF=$@.tmp $(call handoff_layout,handoff/abstract.tcl,$(HANDOFF_LOGS)/abstract.log)
	mv $@.tmp $@

# write_sdc names the slow library in each set_driving_cell, which a fast session would not
# find, so the name is taken out and each corner finds the cell in its own library.
$(HANDOFF)/fde_%.sdc: $(HANDOFF_DB) $(HANDOFF)/fde_SS.spef handoff/constraints.tcl $(wildcard constraints/*.sdc) | $(HANDOFF_LOGS)
	HANDOFF_LIBS_SS="$(HANDOFF_LIBS_SS)" HANDOFF_LIBS_FF="$(HANDOFF_LIBS_FF)" HANDOFF_DB=$(HANDOFF_DB) \
	HANDOFF_SPEF=$(HANDOFF)/fde_SS.spef HANDOFF_SDC=$(HANDOFF_SDC_$*) HANDOFF_OUT=$@.tmp \
	$(call handoff_layout,handoff/constraints.tcl,$(HANDOFF_LOGS)/constraints_$*.log)
	sed -E 's/^(set_driving_cell) -library [^ ]+/\1/' $@.tmp > $@
	rm $@.tmp

$(HANDOFF)/fde_%.lib: $(HANDOFF_DB) $(HANDOFF)/fde_%.spef $(HANDOFF_WORK)/views.sdc handoff/timing_model.tcl | $(HANDOFF_LOGS)
	HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_DB=$(HANDOFF_DB) \
	HANDOFF_SPEF=$(HANDOFF)/fde_$*.spef HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc HANDOFF_LIB=$@.tmp \
	$(call handoff_layout,handoff/timing_model.tcl,$(HANDOFF_LOGS)/timing_model_$*.log)
	mv $@.tmp $@
