.PHONY: grade-synth grade-place grade-timing grade-final grade-early grade-floorplan grade-pins \
  grade-cells grade-clocks grade-scan-shift grade-x-check grade-checks grade-picture signoff-grade grade-front-end

# SPEED GRADE
# The production revision's function laid out anew for 0.8 ns, in the released outline and
# pins. A make of its own runs the base's flow on the patched RTL, with the grade's constraints
# and settings, under the flow variant grade and the build folder build/grade.
GRADE := build/grade
GRADE_VARIANT := grade
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE) FLOW_VARIANT=$(GRADE_VARIANT) \
  FLOW_CONFIG=$(CURDIR)/grade/config.mk RTL_FILES="$(PRODUCTION_RTL_FILES)" \
  FUNC_SDC=grade/func.sdc SHIFT_SDC=eco/shift.sdc

grade-synth grade-place grade-timing grade-final: $(PRODUCTION)/sources.done

grade-synth:
	$(GRADE_MAKE) synth

grade-place:
	$(GRADE_MAKE) place

grade-timing:
	$(GRADE_MAKE) timing

grade-final:
	$(GRADE_MAKE) final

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

# OUTLINE AND PINS
# The grade drops into the released slot: its die and pins must be the base layout's.
GRADE_PINS_DEF ?= $(GRADE)/final.def

grade-pins:
	@for file in $(FINAL_DEF) $(GRADE_PINS_DEF); do test -f $$file || { echo "grade-pins: $$file is missing"; exit 1; }; done
	PINS_BASE_DEF=$(FINAL_DEF) PINS_CANDIDATE_DEF=$(GRADE_PINS_DEF) tclsh scripts/pins_match.tcl
