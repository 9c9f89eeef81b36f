.PHONY: grade-synth grade-place grade-timing grade-final grade-early grade-bench grade-check-floorplan grade-frozen \
  grade-equivalence grade-cells grade-clocks grade-scan-shift grade-x-check grade-picture signoff-grade

# SPEED GRADE
# The production revision's function laid out anew for 0.8 ns, in the released outline and
# pins. A make of its own runs the base's flow on the patched RTL, with the grade's constraints
# and settings, under the flow variant grade and the build folder build/grade.
GRADE := build/grade
GRADE_VARIANT := grade
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE) FLOW_VARIANT=$(GRADE_VARIANT) \
  FLOW_CONFIG=$(CURDIR)/grade/config.mk RTL_FILES="$(PRODUCTION_RTL_FILES)" \
  FUNC_SDC=grade/func.sdc SHIFT_SDC=eco/shift.sdc

# DESIGN DESCRIPTION
# The production revision's, with clk at the grade's period; the testbench takes it in every run.
GRADE_PERIOD_NS := 0.8
GRADE_DESIGN := $(GRADE)/design.json

$(GRADE_DESIGN): $(PRODUCTION)/sources.done grade/design.py
	mkdir -p $(GRADE)
	python3 grade/design.py $(PRODUCTION_DESIGN) $(GRADE_PERIOD_NS) > $@.tmp
	mv $@.tmp $@

grade-synth grade-place grade-timing grade-final: $(PRODUCTION)/sources.done

grade-synth:
	$(GRADE_MAKE) synth

grade-place:
	$(GRADE_MAKE) place

grade-timing:
	$(GRADE_MAKE) timing

grade-final:
	$(GRADE_MAKE) final

# The hand-off views name the grade's final files. Their own make decides whether they are up to
# date, so the rule always hands over to it; inside that make the flow's own rules stand.
GRADE_FINAL_DEF := $(GRADE)/final.def
GRADE_FINAL_NETLIST := $(GRADE)/final.v
GRADE_FINAL_GDS := $(GRADE)/final.gds
GRADE_FINAL_DB := $(FLOW_WORK)/results/asap7/fde/$(GRADE_VARIANT)/6_final.odb

ifneq ($(BUILD),$(GRADE))
.PHONY: grade-always
$(GRADE_FINAL_DEF) $(GRADE_FINAL_NETLIST) $(GRADE_FINAL_GDS) $(GRADE_FINAL_DB) &: grade-always $(PRODUCTION)/sources.done
	$(GRADE_MAKE) final
endif

grade-picture:
	$(GRADE_MAKE) final-picture FINAL_PICTURE=runs/layout_grade.png

# WORST ENDPOINTS BY CLASS
# The worst setup endpoints at SS under the grade's functional constraints, by unit and kind, on
# a placed DEF with estimated wires or on a routed one with sign-off's parasitics.
ENDPOINT_DEF ?= $(GRADE)/placed.def
ENDPOINT_PARASITICS ?= placement
ENDPOINT_COUNT ?= 200
ENDPOINT_LIST ?= $(GRADE)/endpoints.txt

.PHONY: endpoint-classes
endpoint-classes:
	@test -f $(ENDPOINT_DEF) || { echo "endpoint-classes: $(ENDPOINT_DEF) is missing"; exit 1; }
	set -o pipefail; CLASS_LEFS="$(LEFS)" CLASS_LIBS="$(call flow_variable,SLOW_LIB_FILES)" CLASS_DEF=$(ENDPOINT_DEF) \
	CLASS_SDC=grade/func.sdc CLASS_SPEF=$(ENDPOINT_PARASITICS) CLASS_RC=$(call flow_variable,SET_RC_TCL) \
	CLASS_COUNT=$(ENDPOINT_COUNT) CLASS_LIST=$(ENDPOINT_LIST) \
	openroad -exit -no_init -threads 4 scripts/endpoint_classes.tcl | grep -E '^(Endpoint|CLASS|FIGURE|FAIL|Error)'

# CHECKS OF THE PLACED OR FINAL LAYOUT
# CI checks the placed grade against the placed base, sign-off the final layouts.
GRADE_CHECKED_DEF ?= $(GRADE)/placed.def

# The grade drops into the released slot: sign-off's frozen check holds its die, core and pins
# to the base layout's. CI runs it on the two placed layouts.
grade-frozen: $(GRADE_DESIGN)
	signoff run signoff/fde_1250.toml --only frozen -D layout=$(GRADE)/placed -D pins_from=$(BUILD)/placed \
	  --out build/signoff/grade-frozen

grade-check-floorplan:
	$(GRADE_MAKE) check-floorplan CHECKED_DEF=$(GRADE_CHECKED_DEF)

grade-cells:
	$(GRADE_MAKE) cell-report CHECKED_DEF=$(GRADE_CHECKED_DEF) CELL_NETLIST=$(GRADE)/synth.v

grade-early: $(GRADE_DESIGN)
	signoff run signoff/fde_1250.toml --early $(GRADE)/placed.def --out build/signoff/grade-early

# The locked bench on the patched RTL at the grade's period, every run.
grade-bench: $(GRADE_DESIGN)
	signoff run signoff/fde_1250.toml --only design,bench --out build/signoff/grade-bench

grade-equivalence:
	$(GRADE_MAKE) equivalence

# SIGN-OFF
# The whole sign-off of the grade's final layout with the patched RTL and bench, then the own
# checks, each run even after a failure.
GRADE_PARASITICS ?= build/signoff/grade/parasitics
GRADE_FINAL_CHECKS = grade-check-floorplan grade-scan-shift grade-x-check grade-cells grade-clocks

grade-scan-shift:
	$(GRADE_MAKE) scan-shift CHECKED_DEF=$(GRADE_FINAL_DEF) CHECKED_NETLIST=$(GRADE_FINAL_NETLIST)

grade-x-check: $(PRODUCTION)/sources.done
	$(GRADE_MAKE) x-check
	$(GRADE_MAKE) x-check-netlist X_NETLIST=$(GRADE_FINAL_NETLIST)

grade-clocks:
	$(GRADE_MAKE) clock-report CLOCK_DEF=$(GRADE_FINAL_DEF) CLOCK_PARASITICS=$(GRADE_PARASITICS)

signoff-grade: grade-final $(GRADE_DESIGN) $(FINAL_DEF)
	@status=0; \
	signoff run signoff/fde_1250.toml $(SIGNOFF_FLAGS) --out build/signoff/grade || status=1; \
	for check in $(GRADE_FINAL_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check GRADE_CHECKED_DEF=$(GRADE_FINAL_DEF) || { status=1; echo "signoff-grade: $$check failed"; }; \
	done; \
	exit $$status
