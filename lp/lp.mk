.PHONY: lp-sources lp-synth lp-place lp-timing lp-final lp-early lp-bench lp-check-floorplan lp-pins \
  lp-equivalence lp-cells lp-clocks lp-scan-shift lp-x-check lp-picture lp-power lp-gate-check signoff-lp

# LOW-POWER STEPPING
# The production revision's function with the macros' clocks gated by their ports' enables,
# laid out anew at the production clock in the released outline and pins. Its RTL and testbench
# are the production revision's copy with lp/power_rtl.patch applied on top; a make of its own
# runs the base's flow on them, with the production constraints and the stepping's settings,
# under the flow variant lp and the build folder build/lp.
LP := build/lp
LP_VARIANT := lp
LP_PATCHES := $(PRODUCTION_PATCHES) lp/power_rtl.patch
LP_RTL_FILES := $(addprefix $(LP)/,$(RTL_FILES))
LP_DESIGN := $(LP)/design.json
# Synthesis reads the base constraints, as the production revision's does: eco/func.sdc reaches
# them by a path relative to itself, which the synthesis tool does not resolve, and the two differ
# only in hold uncertainty and transition limit, which repair after placement meets.
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP) FLOW_VARIANT=$(LP_VARIANT) \
  FLOW_CONFIG=$(CURDIR)/lp/config.mk RTL_FILES="$(LP_RTL_FILES)" \
  FUNC_SDC=eco/func.sdc SHIFT_SDC=eco/shift.sdc SYNTH_SDC=constraints/func.sdc

lp-sources: $(LP)/sources.done

$(LP)/sources.done: $(RTL_FILES) tb/fde_tb.sv $(wildcard tb/cells/*.sv) $(LP_PATCHES) design.json lp/design.py
	rm -rf $(LP)/rtl $(LP)/tb
	mkdir -p $(LP)
	cp -r rtl tb $(LP)/
	for patch in $(LP_PATCHES); do \
	  patch -d $(LP) -p1 --forward --no-backup-if-mismatch --reject-file=- < $(CURDIR)/$$patch || exit 1; \
	done
	python3 lp/design.py design.json $(LP) > $(LP_DESIGN)
	touch $@

$(LP_DESIGN): $(LP)/sources.done

lp-synth lp-place lp-timing lp-final: $(LP)/sources.done

lp-synth:
	$(LP_MAKE) synth

lp-place:
	$(LP_MAKE) place

lp-timing:
	$(LP_MAKE) timing

lp-final:
	$(LP_MAKE) final

# The hand-off views name the stepping's final files. Their own make decides whether they are up
# to date, so the rule always hands over to it; inside that make the flow's own rules stand.
LP_FINAL_DEF := $(LP)/final.def
LP_FINAL_NETLIST := $(LP)/final.v
LP_FINAL_GDS := $(LP)/final.gds
LP_FINAL_DB := $(FLOW_WORK)/results/asap7/fde/$(LP_VARIANT)/6_final.odb

ifneq ($(BUILD),$(LP))
.PHONY: lp-always
$(LP_FINAL_DEF) $(LP_FINAL_NETLIST) $(LP_FINAL_GDS) $(LP_FINAL_DB) &: lp-always $(LP)/sources.done
	$(LP_MAKE) final
endif

lp-picture:
	$(LP_MAKE) final-picture FINAL_PICTURE=runs/layout_lp.png

# CHECKS OF THE PLACED OR FINAL LAYOUT
# CI checks the placed stepping, sign-off the final layout.
LP_CHECKED_DEF ?= $(LP)/placed.def

lp-check-floorplan:
	$(LP_MAKE) check-floorplan CHECKED_DEF=$(LP_CHECKED_DEF)

lp-cells:
	$(LP_MAKE) cell-report CHECKED_DEF=$(LP_CHECKED_DEF) CELL_NETLIST=$(LP)/synth.v

lp-early: $(LP_DESIGN)
	signoff run signoff/fde_lp.toml --early $(LP)/placed.def --out build/signoff/lp-early

# The locked bench on the stepping's RTL, every run; the gates' assertions run with it.
lp-bench: $(LP_DESIGN)
	signoff run signoff/fde_lp.toml --only design,bench --out build/signoff/lp-bench

lp-equivalence:
	$(LP_MAKE) equivalence

# SIGN-OFF
# The whole sign-off of the stepping's final layout with its RTL and the locked bench, then the
# own checks, each run even after a failure.
LP_PARASITICS ?= build/signoff/lp/parasitics
LP_FINAL_CHECKS = lp-check-floorplan lp-scan-shift lp-x-check lp-cells lp-clocks lp-power

lp-scan-shift:
	$(LP_MAKE) scan-shift CHECKED_DEF=$(LP_FINAL_DEF) CHECKED_NETLIST=$(LP_FINAL_NETLIST)

lp-x-check: $(LP)/sources.done
	$(LP_MAKE) x-check
	$(LP_MAKE) x-check-netlist X_NETLIST=$(LP_FINAL_NETLIST)

lp-clocks:
	$(LP_MAKE) clock-report CLOCK_DEF=$(LP_FINAL_DEF) CLOCK_PARASITICS=$(LP_PARASITICS)

# Power by kind and unit, and each macro clock pin's duty, from the sign-off run's power folder.
LP_POWER_FOLDER ?= build/signoff/lp
LP_POWER_REPORT ?= $(LP)/power_breakdown.rst

lp-power:
	python3 scripts/power_breakdown.py $(LP_POWER_FOLDER) signoff/fde_lp.limits.toml "Low-power stepping" > $(LP_POWER_REPORT)
	grep '^FIGURE' $(LP_POWER_REPORT)

signoff-lp: lp-final $(LP_DESIGN)
	@status=0; \
	signoff run signoff/fde_lp.toml $(SIGNOFF_FLAGS) --out build/signoff/lp || status=1; \
	for check in $(LP_FINAL_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check LP_CHECKED_DEF=$(LP_FINAL_DEF) || { status=1; echo "signoff-lp: $$check failed"; }; \
	done; \
	exit $$status
