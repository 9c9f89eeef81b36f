.PHONY: production-sources production-synth production-bench function-eco function-picture \
  function-checks function-moved function-unchanged function-cells function-clocks \
  function-scan-shift function-x-check

# PRODUCTION SOURCES
# The production revision's RTL and testbench are the frozen ones with the patches of eco/
# applied, in a copy, together with a design description that names them.
PRODUCTION := build/production
PRODUCTION_PATCHES := eco/production_rtl.patch eco/production_tb.patch
PRODUCTION_RTL_FILES := $(addprefix $(PRODUCTION)/,$(RTL_FILES))
PRODUCTION_DESIGN := $(PRODUCTION)/design.json

production-sources: $(PRODUCTION)/sources.done

$(PRODUCTION)/sources.done: $(RTL_FILES) tb/fde_tb.sv $(wildcard tb/cells/*.sv) $(PRODUCTION_PATCHES) design.json eco/production_design.py
	rm -rf $(PRODUCTION)/rtl $(PRODUCTION)/tb
	mkdir -p $(PRODUCTION)
	cp -r rtl tb $(PRODUCTION)/
	for patch in $(PRODUCTION_PATCHES); do \
	  patch -d $(PRODUCTION) -p1 --forward --no-backup-if-mismatch --reject-file=- < $(CURDIR)/$$patch || exit 1; \
	done
	python3 eco/production_design.py design.json $(PRODUCTION) > $(PRODUCTION_DESIGN)
	touch $@

# The patched RTL synthesized as the base is, for sign-off's equivalence check.
# The synthesis runs in a make of its own, under its own build folder, and its netlist is copied.
PRODUCTION_SYNTH := $(PRODUCTION)/synth.v

production-synth: $(PRODUCTION_SYNTH)

$(PRODUCTION_SYNTH): $(PRODUCTION)/sources.done constraints/func.sdc tools/synth.tcl
	$(MAKE) --no-print-directory synth BUILD=$(PRODUCTION)/synthesis RTL_FILES="$(PRODUCTION_RTL_FILES)"
	cp $(PRODUCTION)/synthesis/synth.v $@

# The patched testbench on the patched RTL, every run.
production-bench: $(PRODUCTION)/sources.done
	signoff run signoff/fde_eco.toml --only design,bench --out build/signoff/production-bench

# FUNCTIONAL ECO
# On the routed database of the timing ECO. Results follow the flow's layout under the variant
# production, and the hand-off files go to build/production.
FUNCTION_VARIANT := production
FUNCTION_START_DB := $(ECO_FLOW_RESULTS)/6_final.odb
FUNCTION_FLOW_RESULTS := $(FLOW_WORK)/results/asap7/fde/$(FUNCTION_VARIANT)
FUNCTION_FLOW_LOGS := $(FLOW_WORK)/logs/asap7/fde/$(FUNCTION_VARIANT)
FUNCTION_FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/fde/$(FUNCTION_VARIANT)
FUNCTION_DEF := $(PRODUCTION)/fde_production.def
FUNCTION_NETLIST := $(PRODUCTION)/fde_production.v
FUNCTION_GDS := $(PRODUCTION)/fde_production.gds
FUNCTION_SCRIPTS := eco/function.tcl eco/classes.tcl eco/logic.tcl eco/modes.tcl

# SETTINGS
# What the change is found by: the energy registers (4 x 31 bits), the clk reset after its
# synchronizer and test bypass, and the counters' clear register. The ID words are those of the
# interface note's revision table.
FUNCTION_ENERGY_BITS ?= 124
FUNCTION_RESET_CELL ?= u_clk_reset.u_bypass_select
FUNCTION_CLEAR_REGISTER ?= u_regs.u_clear_cdc.clear_counters*
FUNCTION_ID_OLD ?= 0x46444531
FUNCTION_ID_NEW ?= 0x46444532

FUNCTION_ENVIRONMENT = $(ECO_ENVIRONMENT) FUNCTION_START_DB=$(FUNCTION_START_DB) \
  FUNCTION_RESULTS=$(FUNCTION_FLOW_RESULTS) FUNCTION_REPORTS=$(FUNCTION_FLOW_REPORTS) \
  FUNCTION_ENERGY_BITS=$(FUNCTION_ENERGY_BITS) FUNCTION_RESET_CELL=$(FUNCTION_RESET_CELL) \
  FUNCTION_CLEAR_REGISTER='$(FUNCTION_CLEAR_REGISTER)' FUNCTION_ID_OLD=$(FUNCTION_ID_OLD) FUNCTION_ID_NEW=$(FUNCTION_ID_NEW)

include tools/function.mk

function-eco: $(FUNCTION_DEF) $(FUNCTION_NETLIST) $(FUNCTION_GDS)

$(FUNCTION_DEF) $(FUNCTION_NETLIST): $(FUNCTION_FLOW_RESULTS)/6_final.odb
	mkdir -p $(PRODUCTION)
	cp $(FUNCTION_FLOW_RESULTS)/6_final.def $(FUNCTION_DEF)
	cp $(FUNCTION_FLOW_RESULTS)/6_final.v $(FUNCTION_NETLIST)

$(FUNCTION_GDS): $(FUNCTION_FLOW_RESULTS)/6_final.gds
	cp $< $@

# SIGN-OFF
# The production revision's sign-off targets (eco/eco.mk, read before this file) also need the
# functional ECO's layout, the patched sources and their synthesis.
signoff-eco eco-signoff: function-eco $(PRODUCTION)/sources.done $(PRODUCTION_SYNTH)

# OWN CHECKS
# Against the production layout of release 1.0 (the timing ECO): cells moved, macros and grid
# unchanged, then the cell and clock reports on the final layout.
FUNCTION_PARASITICS ?= build/signoff/eco/parasitics
FUNCTION_CHECKS = function-scope function-moved function-unchanged function-cells function-clocks \
  function-scan-shift function-x-check

function-checks:
	@failed=0; \
	for check in $(FUNCTION_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || { failed=1; echo "function-checks: $$check failed"; }; \
	done; \
	exit $$failed

function-moved:
	@for file in $(ECO_DEF) $(FUNCTION_DEF); do test -f $$file || { echo "function-moved: $$file is missing"; exit 1; }; done
	BASE_DEF=$(ECO_DEF) ECO_DEF=$(FUNCTION_DEF) MOVED_LEFS="$(LEFS)" MOVED_MAX_PCT=$(ECO_MOVED_MAX_PCT) tclsh scripts/eco_moved.tcl

function-unchanged:
	@for file in $(ECO_DEF) $(FUNCTION_DEF); do test -f $$file || { echo "function-unchanged: $$file is missing"; exit 1; }; done
	BASE_DEF=$(ECO_DEF) ECO_DEF=$(FUNCTION_DEF) UNCHANGED_LEFS="$(LEFS)" tclsh scripts/eco_unchanged.tcl

function-cells:
	$(MAKE) --no-print-directory cell-report CHECKED_DEF=$(FUNCTION_DEF)

# The base's scan shift and four-state checks, on the patched RTL and the functional ECO's layout.
FUNCTION_CHECK_WORK = $(PRODUCTION)/checks

function-scan-shift:
	$(MAKE) --no-print-directory scan-shift BUILD=$(FUNCTION_CHECK_WORK) CHECKED_DEF=$(FUNCTION_DEF) CHECKED_NETLIST=$(FUNCTION_NETLIST)

function-x-check: $(PRODUCTION)/sources.done
	$(MAKE) --no-print-directory x-check BUILD=$(FUNCTION_CHECK_WORK) RTL_FILES="$(PRODUCTION_RTL_FILES)"
	$(MAKE) --no-print-directory x-check-netlist BUILD=$(FUNCTION_CHECK_WORK) X_NETLIST=$(FUNCTION_NETLIST)

function-clocks:
	$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(FUNCTION_DEF) CLOCK_PARASITICS=$(FUNCTION_PARASITICS) \
	  CLOCK_WORK=$(PRODUCTION)/clock_report

# PICTURE
function-picture: $(FUNCTION_DEF)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=runs/layout_production.png IMAGE_LEFS="$(LEFS)" IMAGE_ROUTED=1 \
	openroad -no_init -no_splash scripts/picture.tcl
