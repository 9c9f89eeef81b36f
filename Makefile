SHELL := /bin/bash
BUILD ?= build/fde
RTL_FILES ?= rtl/fde_pkg.sv $(filter-out rtl/fde_pkg.sv,$(sort $(wildcard rtl/*.sv)))

PICTURE ?= runs/placement.png
FINAL_PICTURE ?= runs/layout.png

# Constraints by mode; synthesis takes the functional ones unless told otherwise.
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
SYNTH_SDC ?= $(FUNC_SDC)

.PHONY: ci model-test front-end synth place check-floorplan equivalence early timing picture
.PHONY: scan-shift x-check x-check-netlist cell-report clock-report unit-tests preset-bench \
  global-route route final signoff signoff-layout final-picture
.DELETE_ON_ERROR:

# CONTINUOUS INTEGRATION
# The steps run in chains side by side. A chain runs its steps in order and goes on after a
# failure. No two chains write the same build or sign-off folder.
CI_CHAINS = base grade lp square front-end gates
CI_STEPS_base = place check-floorplan cell-report early equivalence production-bench metal-bench lp-open-equivalence
CI_STEPS_grade = grade-place grade-check-floorplan grade-frozen grade-cells grade-early grade-equivalence grade-bench
CI_STEPS_lp = lp-place lp-check-floorplan lp-frozen lp-cells lp-early lp-equivalence lp-bench
CI_STEPS_square = square-place square-check-floorplan square-cells square-early square-equivalence \
  square-b-place square-b-check-floorplan square-b-cells square-b-early square-b-equivalence
CI_STEPS_front-end = model-test unit-tests preset-bench front-end
CI_STEPS_gates = lp-gate-check-each
CI_STEPS = $(foreach chain,$(CI_CHAINS),$(CI_STEPS_$(chain)))

# Cores of each chain, 12 in all. Sign-off takes every core that it can see, so taskset holds
# each chain to cores of its own, and synthesis, layout and equivalence get as many threads.
CI_CORES_base = 2
CI_CORES_grade = 1
CI_CORES_lp = 1
CI_CORES_square = 2
CI_CORES_front-end = 3
CI_CORES_gates = 3
CI_CORES = $(shell echo $$(( $(foreach chain,$(CI_CHAINS),$(CI_CORES_$(chain)) +) 0 )))

# The frozen checks read the base's placed DEF, so they wait until the base placement has ended.
CI_AFTER_PLACE = grade-frozen lp-frozen
CI_LOGS = build/ci

# The patched sources that several chains read are made once, before the chains start, and
# count as a step of their own. Each step writes its own log, and the logs are printed in the
# order of CI_STEPS once all have ended.
ci:
	@cores=$$(nproc); if [ $$cores -lt $(CI_CORES) ]; then \
	  echo "ci: the chains are pinned to cores 0 to $$(($(CI_CORES) - 1)), and this machine gives $$cores cores"; exit 1; fi
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS); \
	start=$$SECONDS; \
	$(MAKE) --no-print-directory $(PRODUCTION)/sources.done $(LP)/sources.done $(GRADE_DESIGN) $(SQUARE)/sources.done \
	  > $(CI_LOGS)/sources.log 2>&1; \
	status=$$?; echo $$status > $(CI_LOGS)/sources.status; \
	echo "ci: sources $$([ $$status -eq 0 ] && echo passed || echo failed) in $$((SECONDS - start)) s"; \
	first=0; \
	$(foreach chain,$(CI_CHAINS), \
	  cpus=$$first-$$((first + $(CI_CORES_$(chain)) - 1)); first=$$((first + $(CI_CORES_$(chain)))); \
	  ( for step in $(CI_STEPS_$(chain)); do \
	      if [[ " $(CI_AFTER_PLACE) " == *" $$step "* ]]; then \
	        until [ -f $(CI_LOGS)/place.status ]; do sleep 5; done; fi; \
	      start=$$SECONDS; \
	      taskset -c $$cpus $(MAKE) --no-print-directory $$step THREADS=$(CI_CORES_$(chain)) > $(CI_LOGS)/$$step.log 2>&1; \
	      status=$$?; \
	      echo $$status > $(CI_LOGS)/$$step.status; \
	      echo "ci: $$step $$([ $$status -eq 0 ] && echo passed || echo failed) in $$((SECONDS - start)) s"; \
	    done; \
	    echo "ci: chain $(chain) ended at $$SECONDS s" ) & ) \
	echo "ci: $(words $(CI_CHAINS)) chains on $$first cores"; \
	wait; \
	passed=0; failed=0; \
	for step in sources $(CI_STEPS); do \
	  echo "== $$step"; cat $(CI_LOGS)/$$step.log; \
	  if [ "$$(cat $(CI_LOGS)/$$step.status)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	for step in $$failures; do echo "ci: $$step failed"; done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

model-test:
	python3 -m pytest -q model/test_model.py model/test_schedule.py

front-end:
	signoff run signoff/fde.toml --only lock,design,bench,coverage,mutants --out build/signoff/front-end

synth: $(BUILD)/synth.v

place: $(BUILD)/placed.def

include tools/flow.mk

# ROUTING AND HAND-OFF
global-route: $(FLOW_RESULTS)/5_1_grt.odb

route: $(FLOW_RESULTS)/5_route.odb

final: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_SDC)

# SIGN-OFF
# The layout checks alone take minutes, the whole run half an hour or more.
LAYOUT_CHECKS = slack,electrical,clocks,placement,macros,grid,routing,antenna,parasitics,corners,sdc,constrained,exceptions

signoff-layout: final
	signoff run signoff/fde.toml --only $(LAYOUT_CHECKS) --out build/signoff/layout

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a layout that passes. The production
# revision's whole sign-off (signoff-eco, eco/eco.mk) follows the base's, the speed grade's
# (signoff-grade, grade/grade.mk) follows that, then the low-power stepping's (signoff-lp,
# lp/lp.mk), its metal revision's (signoff-metal, eco/metal.mk), and the square derivative's
# (signoff-square, square/square.mk) follows, and its revision B's (signoff-square-b,
# square_b/square_b.mk) comes last.
# The project's own checks follow the whole run, which writes the parasitics that the clock
# report reads, and every one of them runs even after a failure.
FINAL_CHECKS = scan-shift x-check x-check-netlist cell-report clock-report unit-tests preset-bench

signoff: final
	@status=0; \
	signoff run signoff/fde.toml $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	echo "== check-floorplan"; \
	$(MAKE) --no-print-directory check-floorplan || { status=1; echo "signoff: check-floorplan failed"; }; \
	for check in $(FINAL_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check CHECKED_DEF=$(FINAL_DEF) CHECKED_NETLIST=$(FINAL_NETLIST) \
	    X_NETLIST=$(FINAL_NETLIST) CLOCK_PARASITICS=build/signoff/full/parasitics || { status=1; echo "signoff: $$check failed"; }; \
	done; \
	echo "== signoff-eco"; \
	$(MAKE) --no-print-directory signoff-eco || { status=1; echo "signoff: signoff-eco failed"; }; \
	echo "== signoff-grade"; \
	$(MAKE) --no-print-directory signoff-grade || { status=1; echo "signoff: signoff-grade failed"; }; \
	echo "== signoff-lp"; \
	$(MAKE) --no-print-directory signoff-lp || { status=1; echo "signoff: signoff-lp failed"; }; \
	echo "== signoff-metal"; \
	$(MAKE) --no-print-directory signoff-metal || { status=1; echo "signoff: signoff-metal failed"; }; \
	echo "== signoff-square"; \
	$(MAKE) --no-print-directory signoff-square || { status=1; echo "signoff: signoff-square failed"; }; \
	echo "== signoff-square-b"; \
	$(MAKE) --no-print-directory signoff-square-b || { status=1; echo "signoff: signoff-square-b failed"; }; \
	exit $$status

# CHECKS ON THE PLACED DESIGN
CHECK_SETTINGS = MAX_ROUTING_LAYER FDE_UTILIZATION FDE_SCAN_CHAINS FDE_CHANNEL_MIN MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y

CHECKED_DEF ?= $(BUILD)/placed.def
CHECKED_NETLIST ?= $(BUILD)/placed.v
# The released row of macros with pins on the south edge, or the square's two rows with pins on
# the west edge.
FLOORPLAN_KIND ?= row

check-floorplan: $(CHECKED_DEF)
	FLOORPLAN_DEF=$< FLOORPLAN_KIND=$(FLOORPLAN_KIND) \
	CHECK_LEFS="$(LEFS)" \
	$(foreach name,$(CHECK_SETTINGS),$(name)="$(call flow_variable,$(name))") \
	openroad -exit -no_init scripts/check_floorplan.tcl

early: $(BUILD)/placed.def
	signoff run signoff/fde.toml --early $<

# REPORTS
LEFS = $(call flow_variable,TECH_LEF) $(call flow_variable,SC_LEF) $(call flow_variable,ADDITIONAL_LEFS)

timing: $(BUILD)/placed.def
	REPORT_DEF=$< REPORT_SDC=$(FUNC_SDC) REPORT_LEFS="$(LEFS)" \
	REPORT_LIBS="$(call flow_variable,SLOW_LIB_FILES)" REPORT_RC=$(call flow_variable,SET_RC_TCL) \
	openroad -exit -no_init scripts/report_place.tcl | tee $(BUILD)/placed_timing.txt

picture: $(BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$(PICTURE) IMAGE_LEFS="$(LEFS)" \
	openroad -no_init -no_splash scripts/picture.tcl

final-picture: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$(FINAL_PICTURE) IMAGE_LEFS="$(LEFS)" IMAGE_ROUTED=1 \
	openroad -no_init -no_splash scripts/picture.tcl

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
CELL_SLVT_MAX_PCT ?= 35
CELL_HOLD_MAX_PCT ?= 10
CELL_UTILIZATION_PCT ?= 54
# The requirement gives 54% to the whole percent. The outline is frozen, and the netlist grew
# after the freeze by the sequencer change (0.4 points); the outline itself is held exactly to
# the frozen row count.
CELL_UTILIZATION_TOLERANCE_PCT ?= 0.5
CELL_ASPECT ?= 2
# Hold repair names its buffers hold1, hold2 and so on.
CELL_HOLD_PATTERN ?= ^hold[0-9]+$$
CELL_NETLIST ?= $(BUILD)/synth.v
CELL_VARIABLES = SLVT_MAX_PCT HOLD_MAX_PCT UTILIZATION_PCT UTILIZATION_TOLERANCE_PCT ASPECT HOLD_PATTERN NETLIST

cell-report:
	@for file in $(CHECKED_DEF) $(CELL_NETLIST); do test -f $$file || { echo "cell-report: $$file is missing"; exit 1; }; done
	set -o pipefail; CELL_DEF=$(CHECKED_DEF) CELL_LEFS="$(LEFS)" \
	CELL_SCAN_SWAP=$(call flow_variable,POST_FLOORPLAN_TCL) CELL_CORE_MARGIN=$(call flow_variable,FDE_CORE_MARGIN) \
	CELL_CORE_ROWS=$(call flow_variable,FDE_CORE_ROWS) \
	$(foreach name,$(CELL_VARIABLES),CELL_$(name)='$(CELL_$(name))') \
	openroad -exit -no_init scripts/cell_report.tcl | grep -E '^(FIGURE|MISS|FAIL|Cell report|Error)'

# Skew is held to 5% of the period, since the timing budget leaves no margin of its own for it.
CLOCK_DEF ?= $(BUILD)/final.def
CLOCK_PARASITICS ?= build/signoff/full/parasitics
CLOCK_SKEW_MAX_PCT ?= 5
# The tree plan lets the SRAM clock pins trail the registers by up to 40 ps (specification).
CLOCK_SRAM_LAG_PS ?= 40
CLOCK_LIBS_SS = $(call flow_variable,SLOW_LIB_FILES)
CLOCK_LIBS_FF = $(call flow_variable,FAST_LIB_FILES)
CLOCK_WORK = $(BUILD)/clock_report

clock-report:
	@test -f $(CLOCK_DEF) || { echo "clock-report: $(CLOCK_DEF) is missing"; exit 1; }
	@rm -rf $(CLOCK_WORK) && mkdir -p $(CLOCK_WORK); failed=0; \
	$(foreach corner,SS FF, \
	  spef=$(if $(filter placement,$(CLOCK_PARASITICS)),placement,$(CLOCK_PARASITICS)/$(corner).spef); \
	  if [ $$spef != placement ] && [ ! -f $$spef ]; then echo "clock-report: $$spef is missing"; exit 1; fi; \
	  CLOCK_CORNER=$(corner) CLOCK_LIBS="$(CLOCK_LIBS_$(corner))" CLOCK_LEFS="$(LEFS)" CLOCK_DEF=$(CLOCK_DEF) \
	  CLOCK_SDC=$(FUNC_SDC) CLOCK_SPEF=$$spef CLOCK_RC=$(call flow_variable,SET_RC_TCL) CLOCK_SKEW_MAX_PCT=$(CLOCK_SKEW_MAX_PCT) CLOCK_SRAM_LAG_PS=$(CLOCK_SRAM_LAG_PS) \
	  openroad -exit -no_init scripts/clock_report.tcl > $(CLOCK_WORK)/$(corner).log 2>&1 || failed=1; \
	  grep -E '^(FIGURE|MISS|FAIL|Clock report|Error)' $(CLOCK_WORK)/$(corner).log;) \
	test $$failed -eq 0

include eco/eco.mk
include eco/function.mk
include grade/grade.mk
include lp/lp.mk
include eco/metal.mk
include square/square.mk
include square_b/square_b.mk
include handoff/handoff.mk
