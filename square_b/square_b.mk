.PHONY: square-b-sources square-b-synth square-b-place square-b-timing square-b-global-route square-b-final \
  square-b-early square-b-equivalence square-b-check-floorplan square-b-cells square-b-scan-shift square-b-x-check \
  square-b-clocks square-b-power square-b-picture square-b-repair-alone square-b-buffer-causes signoff-square-b

# SQUARE DERIVATIVE, REVISION B
# The square's RTL, bench, netlist, outline and pins, laid out again with its own placement and
# repair settings under the flow variant square_b and the build folder build/square_b. The
# square's synthesis runs first, and the layout reads its netlist and stages.
SQUARE_B := build/square_b
SQUARE_B_VARIANT := square_b
SQUARE_B_DESIGN := $(SQUARE_B)/design.json
SQUARE_B_CONFIG ?= $(CURDIR)/square_b/config.mk
SQUARE_B_MAKE = $(MAKE) --no-print-directory BUILD=$(SQUARE_B) FLOW_VARIANT=$(SQUARE_B_VARIANT) \
  FLOW_CONFIG=$(SQUARE_B_CONFIG) SYNTH_NETLIST=$(SQUARE)/synth.v SYNTH_STAGES=$(SQUARE)/synth_stages RTL_FILES="$(SQUARE_RTL_FILES)" \
  FUNC_SDC=eco/func.sdc SHIFT_SDC=eco/shift.sdc SYNTH_SDC=constraints/func.sdc \
  EXTRA_PLACE_HOOKS="lp/flow.sdc flow/spare_cells.tcl square/macros.tcl square/pins.tcl square/port_registers.tcl square_b/pre_resize.tcl square/port_buffers.tcl square_b/drivers.tcl" \
  EXTRA_CTS_HOOKS="flow/gated_macro_clocks.tcl square_b/cts_finish.tcl"

square-b-sources: $(SQUARE_B_DESIGN)

$(SQUARE_B_DESIGN): $(SQUARE)/sources.done square_b/config.mk
	mkdir -p $(SQUARE_B)
	python3 lp/design.py design.json $(SQUARE) square_b/config.mk > $@

square-b-synth square-b-place square-b-timing square-b-global-route square-b-final: $(SQUARE)/sources.done

square-b-synth:
	$(SQUARE_MAKE) synth

square-b-place square-b-timing square-b-global-route square-b-final: square-b-synth

square-b-place:
	$(SQUARE_B_MAKE) place

square-b-timing:
	$(SQUARE_B_MAKE) timing

square-b-global-route:
	$(SQUARE_B_MAKE) global-route

square-b-final:
	$(SQUARE_B_MAKE) final

SQUARE_B_FINAL_DEF := $(SQUARE_B)/final.def
SQUARE_B_FINAL_NETLIST := $(SQUARE_B)/final.v
SQUARE_B_FINAL_GDS := $(SQUARE_B)/final.gds
SQUARE_B_FINAL_DB := $(FLOW_WORK)/results/asap7/fde/$(SQUARE_B_VARIANT)/6_final.odb

ifneq ($(BUILD),$(SQUARE_B))
.PHONY: square-b-always
$(SQUARE_B_FINAL_DEF) $(SQUARE_B_FINAL_NETLIST) $(SQUARE_B_FINAL_GDS) $(SQUARE_B_FINAL_DB) &: square-b-always square-b-synth
	$(SQUARE_B_MAKE) final
endif

square-b-picture:
	$(SQUARE_B_MAKE) final-picture FINAL_PICTURE=runs/layout_square_b.png
	$(SQUARE_B_MAKE) picture PICTURE=runs/placement_square_b.png

# The square's global placement with its placement buffers taken out, buffered by design repair
# alone (specification, revision B, buffers by cause).
square-b-repair-alone:
	$(SQUARE_MAKE) repair-alone

# The buffers of the square's and the revision's final layouts by cause.
square-b-buffer-causes:
	python3 scripts/buffer_causes.py $(SQUARE_FINAL_DEF) $(LEFS) > $(SQUARE_B)/buffer_causes_square.txt
	python3 scripts/buffer_causes.py $(SQUARE_B_FINAL_DEF) $(LEFS) > $(SQUARE_B)/buffer_causes.txt
	grep '^FIGURE' $(SQUARE_B)/buffer_causes_square.txt $(SQUARE_B)/buffer_causes.txt

# CHECKS OF THE PLACED OR FINAL LAYOUT
SQUARE_B_CHECKED_DEF ?= $(SQUARE_B)/placed.def

square-b-check-floorplan:
	$(SQUARE_B_MAKE) check-floorplan CHECKED_DEF=$(SQUARE_B_CHECKED_DEF) $(SQUARE_CHECK_SETTINGS)

square-b-cells:
	$(SQUARE_B_MAKE) cell-report CHECKED_DEF=$(SQUARE_B_CHECKED_DEF) CELL_NETLIST=$(SQUARE)/synth.v $(SQUARE_CHECK_SETTINGS)

square-b-early: $(SQUARE_B_DESIGN)
	signoff run signoff/fde_square_b.toml --early $(SQUARE_B)/placed.def --out build/signoff/square-b-early

square-b-equivalence: square-b-synth
	$(SQUARE_B_MAKE) equivalence

# SIGN-OFF
SQUARE_B_PARASITICS ?= build/signoff/square_b/parasitics
SQUARE_B_FINAL_CHECKS = square-b-check-floorplan square-b-scan-shift square-b-x-check square-b-cells square-b-clocks square-b-power

square-b-scan-shift:
	$(SQUARE_B_MAKE) scan-shift CHECKED_DEF=$(SQUARE_B_FINAL_DEF) CHECKED_NETLIST=$(SQUARE_B_FINAL_NETLIST)

square-b-x-check: $(SQUARE)/sources.done
	$(SQUARE_B_MAKE) x-check-netlist X_NETLIST=$(SQUARE_B_FINAL_NETLIST)

square-b-clocks:
	$(SQUARE_B_MAKE) clock-report CLOCK_DEF=$(SQUARE_B_FINAL_DEF) CLOCK_PARASITICS=$(SQUARE_B_PARASITICS)

SQUARE_B_POWER_FOLDER ?= build/signoff/square_b
SQUARE_B_POWER_REPORT ?= $(SQUARE_B)/power_breakdown.rst

square-b-power:
	python3 scripts/power_breakdown.py $(SQUARE_B_POWER_FOLDER) signoff/fde_square_b.limits.toml "Square derivative, revision B" > $(SQUARE_B_POWER_REPORT)
	grep '^FIGURE' $(SQUARE_B_POWER_REPORT)

# The frozen check reads the square's placed DEF, which the square's sign-off does not write.
signoff-square-b: square-b-final square-place $(SQUARE_B_DESIGN)
	@status=0; \
	signoff run signoff/fde_square_b.toml $(SIGNOFF_FLAGS) --out build/signoff/square_b || status=1; \
	for check in $(SQUARE_B_FINAL_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check SQUARE_B_CHECKED_DEF=$(SQUARE_B_FINAL_DEF) || { status=1; echo "signoff-square-b: $$check failed"; }; \
	done; \
	exit $$status
