SHELL := /bin/bash
BUILD ?= build/fde
RTL_FILES ?= rtl/fde_pkg.sv $(filter-out rtl/fde_pkg.sv,$(sort $(wildcard rtl/*.sv)))

PICTURE ?= runs/placement.png

.PHONY: ci model-test front-end synth place check-floorplan equivalence early timing picture
.DELETE_ON_ERROR:

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, so that one report shows all of them.
CI_STEPS = model-test front-end place check-floorplan early equivalence

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

model-test:
	python3 -m pytest -q model/test_model.py

front-end:
	signoff run signoff/fde.toml --only lock,design,bench,mutants --out build/signoff/front-end

synth: $(BUILD)/synth.v

place: $(BUILD)/placed.def

include tools/flow.mk

# CHECKS ON THE PLACED DESIGN
CHECK_SETTINGS = MAX_ROUTING_LAYER FDE_UTILIZATION FDE_SCAN_CHAINS FDE_CHANNEL_MIN MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y

CHECKED_DEF ?= $(BUILD)/placed.def

check-floorplan: $(CHECKED_DEF)
	FLOORPLAN_DEF=$< \
	CHECK_LEFS="$(LEFS)" \
	$(foreach name,$(CHECK_SETTINGS),$(name)="$(call flow_variable,$(name))") \
	openroad -exit -no_init scripts/check_floorplan.tcl

early: $(BUILD)/placed.def
	signoff run signoff/fde.toml --early $<

# REPORTS
LEFS = $(call flow_variable,TECH_LEF) $(call flow_variable,SC_LEF) $(call flow_variable,ADDITIONAL_LEFS)

timing: $(BUILD)/placed.def
	REPORT_DEF=$< REPORT_SDC=constraints/func.sdc REPORT_LEFS="$(LEFS)" \
	REPORT_LIBS="$(call flow_variable,SLOW_LIB_FILES)" REPORT_RC=$(call flow_variable,SET_RC_TCL) \
	openroad -exit -no_init scripts/report_place.tcl | tee $(BUILD)/placed_timing.txt

picture: $(BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$(PICTURE) IMAGE_LEFS="$(LEFS)" \
	openroad -no_init -no_splash scripts/picture.tcl
