.PHONY: eco eco-picture eco-margin eco-signoff signoff-eco eco-checks eco-moved eco-unchanged eco-cells eco-clocks eco-classes

# PRODUCTION ECO
# The production revision is re-closed on the routed base: its database, its final netlist and
# DEF. Results follow the flow's layout under the variant eco, and the hand-off files go to
# build/eco.
ECO_WORK := build/eco
ECO_VARIANT := eco
ECO_BASE_DB := $(FLOW_RESULTS)/6_final.odb
ECO_FLOW_RESULTS := $(FLOW_WORK)/results/asap7/fde/$(ECO_VARIANT)
ECO_FLOW_LOGS := $(FLOW_WORK)/logs/asap7/fde/$(ECO_VARIANT)
ECO_FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/fde/$(ECO_VARIANT)
ECO_DEF := $(ECO_WORK)/fde_eco.def
ECO_NETLIST := $(ECO_WORK)/fde_eco.v
ECO_GDS := $(ECO_WORK)/fde_eco.gds
ECO_SDC := eco/func.sdc eco/shift.sdc
ECO_SCRIPTS := eco/eco.tcl eco/classes.tcl eco/modes.tcl

# SETTINGS
# Margins in ps. Hold repair pads only the ends under 2 ps, which the router's wires and
# sign-off's extraction have been seen to move by about 1 ps. Slew repair keeps 5% of the 75 ps
# limit in hand. Ends with under 60 ps of setup slack count as setup-critical, and take slower
# cells on their short paths before a delay cell.
ECO_HOLD_MARGIN ?= 2
ECO_SETUP_MARGIN ?= 0
ECO_SLEW_MARGIN ?= 5
ECO_SETUP_CRITICAL ?= 60
ECO_PASSES ?= 2
# Ends within this much of failing are counted in the reports.
ECO_NEAR ?= 5

# The kit's flip-flop views carry a condition on the clock gate's arc that lets no rising edge
# through when the enable or test enable is held at 1 by case analysis, which leaves the gated
# registers untimed in scan shift. Run-time copies without it are read in their place.
ECO_LIBERTY := $(ECO_WORK)/liberty
eco_libraries = $(foreach lib,$(call flow_variable,$(1)),$(if $(findstring _SEQ_,$(lib)),$(ECO_LIBERTY)/$(notdir $(lib)),$(lib)))

$(ECO_LIBERTY)/done:
	mkdir -p $(ECO_LIBERTY)
	for lib in $(foreach lib,$(call flow_variable,SLOW_LIB_FILES) $(call flow_variable,FAST_LIB_FILES),$(if $(findstring _SEQ_,$(lib)),$(lib))); do \
	  sed 's/when : "(ENA) + (!ENA \* SE)";//' $$lib > $(ECO_LIBERTY)/$$(basename $$lib) || exit 1; \
	done
	touch $@

ECO_ENVIRONMENT = ECO_BASE_DB=$(ECO_BASE_DB) ECO_RESULTS=$(ECO_FLOW_RESULTS) ECO_REPORTS=$(ECO_FLOW_REPORTS) \
  ECO_SLOW_LIBS="$(call eco_libraries,SLOW_LIB_FILES)" ECO_FAST_LIBS="$(call eco_libraries,FAST_LIB_FILES)" \
  ECO_SET_RC=$(call flow_variable,SET_RC_TCL) ECO_RCX_RULES=$(call flow_variable,RCX_RULES) \
  ECO_DONT_USE="$(call flow_variable,DONT_USE_CELLS)" ECO_FILL_CELLS="$(call flow_variable,FILL_CELLS)" \
  ECO_FUNC_SDC=eco/func.sdc ECO_SHIFT_SDC=eco/shift.sdc ECO_FASTROUTE_TCL=flow/fastroute.tcl \
  MIN_ROUTING_LAYER=$(call flow_variable,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_variable,MAX_ROUTING_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(call flow_variable,MIN_CLK_ROUTING_LAYER) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
  ECO_SETUP_CRITICAL=$(ECO_SETUP_CRITICAL) ECO_PASSES=$(ECO_PASSES) ECO_NEAR=$(ECO_NEAR)

include tools/eco.mk

# HAND-OFF FILES
eco: $(ECO_DEF) $(ECO_NETLIST) $(ECO_GDS)

$(ECO_DEF) $(ECO_NETLIST): $(ECO_FLOW_RESULTS)/6_final.odb
	mkdir -p $(ECO_WORK)
	cp $(ECO_FLOW_RESULTS)/6_final.def $(ECO_DEF)
	cp $(ECO_FLOW_RESULTS)/6_final.v $(ECO_NETLIST)

$(ECO_GDS): $(ECO_FLOW_RESULTS)/6_final.gds
	cp $< $@

# SIGN-OFF
# The margin of the base under the production constraints, and the ECO's own layout checks.
ECO_LAYOUT_CHECKS = $(LAYOUT_CHECKS),frozen

eco-margin: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS)
	signoff run signoff/fde_eco.toml -D layout=$(BUILD)/final --only slack,electrical --out build/signoff-margin

eco-signoff: eco
	signoff run signoff/fde_eco.toml --only $(ECO_LAYOUT_CHECKS) --out build/signoff-eco

# The whole sign-off of the production revision on the layout of the functional ECO
# (eco/function.mk), then the own checks, each run even after a failure, as make signoff does
# for the base: the timing ECO against the base (equivalence, cells moved, macros and grid), and
# the functional ECO against the timing ECO (scope, cells moved, macros and grid) and on its own
# (cell and clock reports on sign-off's parasitics).
SIGNOFF_ECO_CHECKS = eco-equivalence eco-moved eco-unchanged function-checks

signoff-eco: eco $(FINAL_DEF) $(FINAL_NETLIST)
	@status=0; \
	signoff run signoff/fde_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/eco || status=1; \
	for check in $(SIGNOFF_ECO_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check FUNCTION_PARASITICS=build/signoff/eco/parasitics || { status=1; echo "signoff-eco: $$check failed"; }; \
	done; \
	exit $$status

# FAILING CLASSES
# By class and path group, at both corners in both modes, from a DEF and the parasitics that
# sign-off extracted from it (CLASS_DEF, CLASS_PARASITICS).
CLASS_DEF ?= $(ECO_DEF)
CLASS_PARASITICS ?= build/signoff-eco/parasitics
CLASS_WORK = $(ECO_WORK)/classes

eco-classes: $(ECO_LIBERTY)/done
	@test -f $(CLASS_DEF) || { echo "eco-classes: $(CLASS_DEF) is missing"; exit 1; }
	@for corner in SS FF; do test -f $(CLASS_PARASITICS)/$$corner.spef || { echo "eco-classes: $(CLASS_PARASITICS)/$$corner.spef is missing"; exit 1; }; done
	@rm -rf $(CLASS_WORK) && mkdir -p $(CLASS_WORK); \
	$(foreach corner,SS FF,$(foreach mode,func shift, \
	  MARGIN_LEFS="$(LEFS)" MARGIN_LIBS="$(call eco_libraries,$(if $(filter SS,$(corner)),SLOW,FAST)_LIB_FILES)" \
	  MARGIN_DEF=$(CLASS_DEF) MARGIN_SPEF=$(CLASS_PARASITICS)/$(corner).spef MARGIN_SDC=eco/$(mode).sdc \
	  MARGIN_MODE=$(mode) MARGIN_CORNER=$(corner) MARGIN_NEAR_PS=$(ECO_NEAR) \
	  openroad -exit -no_init -threads 2 eco/margin.tcl > $(CLASS_WORK)/$(mode)_$(corner).log 2>&1 & )) \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	grep -h -E '^(CLASS|DATA_SLEW|Error)' $(CLASS_WORK)/*.log; \
	test $$failed -eq 0 && test $$(cat $(CLASS_WORK)/*.log | grep -c '^CLASS') -eq 12

# OWN CHECKS
# What sign-off does not measure on the ECO layout: cells moved, macros and grid unchanged, cell
# shares and utilization, and the clock report with sign-off's parasitics of the ECO.
ECO_MOVED_MAX_PCT ?= 3
ECO_PARASITICS ?= build/signoff-eco/parasitics
ECO_CHECKS = eco-moved eco-unchanged eco-cells eco-clocks

eco-checks:
	@failed=0; \
	for check in $(ECO_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || { failed=1; echo "eco-checks: $$check failed"; }; \
	done; \
	exit $$failed

eco-moved:
	@for file in $(FINAL_DEF) $(ECO_DEF); do test -f $$file || { echo "eco-moved: $$file is missing"; exit 1; }; done
	BASE_DEF=$(FINAL_DEF) ECO_DEF=$(ECO_DEF) MOVED_LEFS="$(LEFS)" MOVED_MAX_PCT=$(ECO_MOVED_MAX_PCT) tclsh scripts/eco_moved.tcl

eco-unchanged:
	@for file in $(FINAL_DEF) $(ECO_DEF); do test -f $$file || { echo "eco-unchanged: $$file is missing"; exit 1; }; done
	BASE_DEF=$(FINAL_DEF) ECO_DEF=$(ECO_DEF) UNCHANGED_LEFS="$(LEFS)" tclsh scripts/eco_unchanged.tcl

eco-cells:
	$(MAKE) --no-print-directory cell-report CHECKED_DEF=$(ECO_DEF)

eco-clocks:
	$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(ECO_DEF) CLOCK_PARASITICS=$(ECO_PARASITICS) \
	  CLOCK_WORK=$(ECO_WORK)/clock_report

# PICTURE
eco-picture: $(ECO_DEF)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=runs/layout_production.png IMAGE_LEFS="$(LEFS)" IMAGE_ROUTED=1 \
	openroad -no_init -no_splash scripts/picture.tcl
