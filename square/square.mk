.PHONY: square-sources square-synth square-place square-timing square-global-route square-final square-early square-equivalence \
  square-check-floorplan square-cells square-scan-shift square-x-check square-clocks square-power square-picture \
  signoff-square

# SQUARE DERIVATIVE
# The metal revision's function in a square outline with every pin on the west edge, laid out
# anew at the production clock. Its RTL and testbench are the stepping's copy with the metal
# revision's patches; a make of its own runs the base's flow on them with the production
# constraints and the square's settings, under the flow variant square and the build folder
# build/square.
SQUARE := build/square
SQUARE_VARIANT := square
SQUARE_PATCHES := $(METAL_PATCHES)
SQUARE_RTL_FILES := $(addprefix $(SQUARE)/,$(RTL_FILES))
SQUARE_DESIGN := $(SQUARE)/design.json
SQUARE_MAKE = $(MAKE) --no-print-directory BUILD=$(SQUARE) FLOW_VARIANT=$(SQUARE_VARIANT) \
  FLOW_CONFIG=$(CURDIR)/square/config.mk RTL_FILES="$(SQUARE_RTL_FILES)" \
  FUNC_SDC=eco/func.sdc SHIFT_SDC=eco/shift.sdc SYNTH_SDC=constraints/func.sdc \
  EXTRA_PLACE_HOOKS="lp/flow.sdc flow/spare_cells.tcl square/macros.tcl square/pins.tcl square/port_registers.tcl square/pre_resize.tcl square/port_buffers.tcl" \
  EXTRA_CTS_HOOKS=flow/gated_macro_clocks.tcl

square-sources: $(SQUARE)/sources.done

$(SQUARE)/sources.done: $(RTL_FILES) tb/fde_tb.sv $(wildcard tb/cells/*.sv) $(SQUARE_PATCHES) design.json lp/design.py
	rm -rf $(SQUARE)/rtl $(SQUARE)/tb
	mkdir -p $(SQUARE)
	cp -r rtl tb $(SQUARE)/
	for patch in $(SQUARE_PATCHES); do \
	  patch -d $(SQUARE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $(CURDIR)/$$patch || exit 1; \
	done
	python3 lp/design.py design.json $(SQUARE) square/config.mk > $(SQUARE_DESIGN)
	touch $@

$(SQUARE_DESIGN): $(SQUARE)/sources.done

square-synth square-place square-timing square-global-route square-final: $(SQUARE)/sources.done

square-synth:
	$(SQUARE_MAKE) synth

square-place:
	$(SQUARE_MAKE) place

square-timing:
	$(SQUARE_MAKE) timing

square-global-route:
	$(SQUARE_MAKE) global-route

square-final:
	$(SQUARE_MAKE) final

SQUARE_FINAL_DEF := $(SQUARE)/final.def
SQUARE_FINAL_NETLIST := $(SQUARE)/final.v
SQUARE_FINAL_GDS := $(SQUARE)/final.gds
SQUARE_FINAL_DB := $(FLOW_WORK)/results/asap7/fde/$(SQUARE_VARIANT)/6_final.odb

ifneq ($(BUILD),$(SQUARE))
.PHONY: square-always
$(SQUARE_FINAL_DEF) $(SQUARE_FINAL_NETLIST) $(SQUARE_FINAL_GDS) $(SQUARE_FINAL_DB) &: square-always $(SQUARE)/sources.done
	$(SQUARE_MAKE) final
endif

square-picture:
	$(SQUARE_MAKE) final-picture FINAL_PICTURE=runs/layout_square.png
	$(SQUARE_MAKE) picture PICTURE=runs/placement_square.png

# CHECKS OF THE PLACED OR FINAL LAYOUT
# CI checks the placed derivative, sign-off the final layout. The floorplan and cell checks take
# the square's outline, rows and pin edge.
SQUARE_CHECKED_DEF ?= $(SQUARE)/placed.def
SQUARE_CHECK_SETTINGS = FLOORPLAN_KIND=square CELL_ASPECT=1

square-check-floorplan:
	$(SQUARE_MAKE) check-floorplan CHECKED_DEF=$(SQUARE_CHECKED_DEF) $(SQUARE_CHECK_SETTINGS)

square-cells:
	$(SQUARE_MAKE) cell-report CHECKED_DEF=$(SQUARE_CHECKED_DEF) CELL_NETLIST=$(SQUARE)/synth.v $(SQUARE_CHECK_SETTINGS)

square-early: $(SQUARE_DESIGN)
	signoff run signoff/fde_square.toml --early $(SQUARE)/placed.def --out build/signoff/square-early

square-equivalence:
	$(SQUARE_MAKE) equivalence

# SIGN-OFF
# The whole sign-off of the derivative's final layout with the metal revision's RTL and bench,
# then the own checks, each run even after a failure.
SQUARE_PARASITICS ?= build/signoff/square/parasitics
SQUARE_FINAL_CHECKS = square-check-floorplan square-scan-shift square-x-check square-cells square-clocks square-power

square-scan-shift:
	$(SQUARE_MAKE) scan-shift CHECKED_DEF=$(SQUARE_FINAL_DEF) CHECKED_NETLIST=$(SQUARE_FINAL_NETLIST)

square-x-check: $(SQUARE)/sources.done
	$(SQUARE_MAKE) x-check
	$(SQUARE_MAKE) x-check-netlist X_NETLIST=$(SQUARE_FINAL_NETLIST)

square-clocks:
	$(SQUARE_MAKE) clock-report CLOCK_DEF=$(SQUARE_FINAL_DEF) CLOCK_PARASITICS=$(SQUARE_PARASITICS)

SQUARE_POWER_FOLDER ?= build/signoff/square
SQUARE_POWER_REPORT ?= $(SQUARE)/power_breakdown.rst

square-power:
	python3 scripts/power_breakdown.py $(SQUARE_POWER_FOLDER) signoff/fde_square.limits.toml "Square derivative" > $(SQUARE_POWER_REPORT)
	grep '^FIGURE' $(SQUARE_POWER_REPORT)

signoff-square: square-final $(SQUARE_DESIGN)
	@status=0; \
	signoff run signoff/fde_square.toml $(SIGNOFF_FLAGS) --out build/signoff/square || status=1; \
	for check in $(SQUARE_FINAL_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check SQUARE_CHECKED_DEF=$(SQUARE_FINAL_DEF) || { status=1; echo "signoff-square: $$check failed"; }; \
	done; \
	exit $$status
