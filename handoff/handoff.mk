# REVISIONS
# Engineering samples ship the base layout, the production stepping the layout of the functional
# ECO, which follows the timing ECO. The speed grade, the low-power stepping, the square
# derivative and its revision B have layouts of their own.
REVISION ?= base

HANDOFF_DB_base = $(FLOW_RESULTS)/6_final.odb
HANDOFF_DEF_base = $(FINAL_DEF)
HANDOFF_NETLIST_base = $(FINAL_NETLIST)
HANDOFF_GDS_base = $(FINAL_GDS)
HANDOFF_SDC_func_base = constraints/func.sdc
HANDOFF_SDC_shift_base = constraints/shift.sdc

HANDOFF_DB_production = $(FUNCTION_FLOW_RESULTS)/6_final.odb
HANDOFF_DEF_production = $(FUNCTION_DEF)
HANDOFF_NETLIST_production = $(FUNCTION_NETLIST)
HANDOFF_GDS_production = $(FUNCTION_GDS)
HANDOFF_SDC_func_production = eco/func.sdc
HANDOFF_SDC_shift_production = eco/shift.sdc

# The speed grade's layout is built by its own make (grade/grade.mk).
HANDOFF_DB_grade = $(GRADE_FINAL_DB)
HANDOFF_DEF_grade = $(GRADE_FINAL_DEF)
HANDOFF_NETLIST_grade = $(GRADE_FINAL_NETLIST)
HANDOFF_GDS_grade = $(GRADE_FINAL_GDS)
HANDOFF_SDC_func_grade = grade/func.sdc
HANDOFF_SDC_shift_grade = eco/shift.sdc

# The low-power stepping's layout is built by its own make (lp/lp.mk), with the production
# constraints.
HANDOFF_DB_lp = $(LP_FINAL_DB)
HANDOFF_DEF_lp = $(LP_FINAL_DEF)
HANDOFF_NETLIST_lp = $(LP_FINAL_NETLIST)
HANDOFF_GDS_lp = $(LP_FINAL_GDS)
HANDOFF_SDC_func_lp = eco/func.sdc
HANDOFF_SDC_shift_lp = eco/shift.sdc

# The metal revision's layout is the stepping's database edited by the metal ECO (eco/metal.mk).
HANDOFF_DB_lp_metal = $(METAL_FLOW_RESULTS)/6_final.odb
HANDOFF_DEF_lp_metal = $(METAL_FINAL_DEF)
HANDOFF_NETLIST_lp_metal = $(METAL_FINAL_NETLIST)
HANDOFF_GDS_lp_metal = $(METAL_FINAL_GDS)
HANDOFF_SDC_func_lp_metal = eco/func.sdc
HANDOFF_SDC_shift_lp_metal = eco/shift.sdc

# The square derivative's layout is built by its own make (square/square.mk), with the production
# constraints, and its pins stand on the west edge of a square die.
HANDOFF_DB_square = $(SQUARE_FINAL_DB)
HANDOFF_DEF_square = $(SQUARE_FINAL_DEF)
HANDOFF_NETLIST_square = $(SQUARE_FINAL_NETLIST)
HANDOFF_GDS_square = $(SQUARE_FINAL_GDS)
HANDOFF_SDC_func_square = eco/func.sdc
HANDOFF_SDC_shift_square = eco/shift.sdc
CHECK_PIN_SIDE_square = W
CHECK_OUTLINE_square = 201.96 201.96

# Revision B of the square derivative is built by its own make (square_b/square_b.mk). Its
# abstract must match the square's in outline and pins, so the square's views come first.
HANDOFF_DB_square_b = $(SQUARE_B_FINAL_DB)
HANDOFF_DEF_square_b = $(SQUARE_B_FINAL_DEF)
HANDOFF_NETLIST_square_b = $(SQUARE_B_FINAL_NETLIST)
HANDOFF_GDS_square_b = $(SQUARE_B_FINAL_GDS)
HANDOFF_SDC_func_square_b = eco/func.sdc
HANDOFF_SDC_shift_square_b = eco/shift.sdc
CHECK_PIN_SIDE_square_b = W
CHECK_OUTLINE_square_b = 201.96 201.96
CHECK_SAME_LEF_square_b = build/handoff/square/fde.lef

HANDOFF_DB ?= $(HANDOFF_DB_$(REVISION))
HANDOFF_DEF ?= $(HANDOFF_DEF_$(REVISION))
HANDOFF_NETLIST ?= $(HANDOFF_NETLIST_$(REVISION))
HANDOFF_GDS ?= $(HANDOFF_GDS_$(REVISION))
HANDOFF_SDC_func ?= $(HANDOFF_SDC_func_$(REVISION))
HANDOFF_SDC_shift ?= $(HANDOFF_SDC_shift_$(REVISION))

# The final report writes the database together with its log.
$(FLOW_RESULTS)/6_final.odb: $(FLOW_LOGS)/6_report.log

HANDOFF := build/handoff/$(REVISION)
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS ?= 4
HANDOFF_LIBS_SS = $(call flow_variable,SLOW_LIB_FILES)
HANDOFF_LIBS_FF = $(call flow_variable,FAST_LIB_FILES)

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/fde,.gds .lef _SS.lib _FF.lib .v _SS.spef _FF.spef _func.sdc _shift.sdc)

.PHONY: handoff handoff-all handoff-views handoff-check

handoff: handoff-views
	$(MAKE) --no-print-directory handoff-check

handoff-views: $(HANDOFF_VIEWS)

$(HANDOFF_LOGS) $(HANDOFF_WORK):
	mkdir -p $@

# LAYOUT AND NETLIST
$(HANDOFF)/fde.gds: $(HANDOFF_GDS) | $(HANDOFF_LOGS)
	cp $< $@

$(HANDOFF)/fde.v: $(HANDOFF_NETLIST) | $(HANDOFF_LOGS)
	cp $< $@

# PARASITICS
# The router's own extraction reads about 11% more wire capacitance than sign-off's, so the SPEF
# comes from OpenROAD's extractor with the platform's rules, run on the DEF as sign-off runs it.
# The rules hold one process corner, and both corners are timed on the same file.
$(HANDOFF)/fde_SS.spef: $(HANDOFF_DEF) handoff/parasitics.tcl | $(HANDOFF_LOGS)
	HANDOFF_LEFS="$(LEFS)" HANDOFF_DEF=$< HANDOFF_RC=$(call flow_variable,SET_RC_TCL) \
	HANDOFF_RULES=$(call flow_variable,RCX_RULES) HANDOFF_SPEF=$@.tmp \
	openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit handoff/parasitics.tcl \
	  > $(HANDOFF_LOGS)/parasitics.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/parasitics.log; exit 1; }
	mv $@.tmp $@

$(HANDOFF)/fde_FF.spef: $(HANDOFF)/fde_SS.spef
	cp $< $@

# CONSTRAINTS
$(HANDOFF)/fde_func.sdc: $(HANDOFF_SDC_func)
$(HANDOFF)/fde_shift.sdc: $(HANDOFF_SDC_shift)

# The timing models are written without the port drivers, which the model writer would
# otherwise count into every arc.
$(HANDOFF_WORK)/views.sdc: $(HANDOFF)/fde_func.sdc | $(HANDOFF_WORK)
	sed '/^set_driving_cell /d' $< > $@

include tools/handoff.mk

# CHECKS
CHECK_LEF ?= $(HANDOFF)/fde.lef
CHECK_LIB_SS ?= $(HANDOFF)/fde_SS.lib
CHECK_LIB_FF ?= $(HANDOFF)/fde_FF.lib
CHECK_GDS ?= $(HANDOFF)/fde.gds
CHECK_NETLIST ?= $(HANDOFF)/fde.v
CHECK_SPEF_SS ?= $(HANDOFF)/fde_SS.spef
CHECK_SPEF_FF ?= $(HANDOFF)/fde_FF.spef
CHECK_SDC_func ?= $(HANDOFF)/fde_func.sdc
CHECK_SDC_shift ?= $(HANDOFF)/fde_shift.sdc
CHECK_PIN_SIDE ?= $(or $(CHECK_PIN_SIDE_$(REVISION)),S)
CHECK_OUTLINE ?= $(or $(CHECK_OUTLINE_$(REVISION)),285.66 142.83)
CHECK_SAME_LEF ?= $(CHECK_SAME_LEF_$(REVISION))
CHECK_WORK = $(HANDOFF)/check

# Every check runs even after a failure, and each must print its own pass line.
handoff-check:
	@rm -rf $(CHECK_WORK) && mkdir -p $(CHECK_WORK); passed=0; failed=0; \
	echo "== abstract and timing models"; \
	if CHECK_TECH_LEF=$(call flow_variable,TECH_LEF) CHECK_LEF=$(CHECK_LEF) CHECK_PIN_SIDE=$(CHECK_PIN_SIDE) CHECK_OUTLINE="$(CHECK_OUTLINE)" \
	  CHECK_LIB_SS=$(CHECK_LIB_SS) CHECK_LIB_FF=$(CHECK_LIB_FF) CHECK_WORK=$(CHECK_WORK) \
	  openroad -no_splash -no_init -exit handoff/check_abstract.tcl > $(CHECK_WORK)/abstract.log 2>&1; \
	  grep -E '^(ok|FAIL|Error|\[ERROR)' $(CHECK_WORK)/abstract.log; grep -q '^HANDOFF CHECK PASS' $(CHECK_WORK)/abstract.log; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	for corner in SS FF; do \
	  libs="$(HANDOFF_LIBS_SS)"; spef=$(CHECK_SPEF_SS); \
	  if [ $$corner = FF ]; then libs="$(HANDOFF_LIBS_FF)"; spef=$(CHECK_SPEF_FF); fi; \
	  for mode in func shift; do \
	    sdc=$(CHECK_SDC_func); if [ $$mode = shift ]; then sdc=$(CHECK_SDC_shift); fi; \
	    log=$(CHECK_WORK)/netlist_$${mode}_$$corner.log; \
	    echo "== netlist, parasitics and constraints, $$mode at $$corner"; \
	    if CHECK_LIBS="$$libs" CHECK_NETLIST=$(CHECK_NETLIST) CHECK_SPEF=$$spef CHECK_SDC=$$sdc \
	      sta -no_init -threads 1 -exit handoff/check_netlist.tcl > $$log 2>&1; \
	      grep -E '^(ok|FAIL|FIGURE|Error|\[ERROR)' $$log; grep -q '^HANDOFF CHECK PASS' $$log; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	if [ -n "$(CHECK_SAME_LEF)" ]; then \
	  echo "== outline and pins against $(CHECK_SAME_LEF)"; \
	  if python3 handoff/compare_lef.py $(CHECK_SAME_LEF) $(CHECK_LEF) > $(CHECK_WORK)/same_lef.log 2>&1; \
	    grep -E '^(ok|FAIL|Traceback)' $(CHECK_WORK)/same_lef.log; grep -q '^HANDOFF CHECK PASS' $(CHECK_WORK)/same_lef.log; \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	fi; \
	echo "== GDS"; \
	if CHECK_GDS=$(CHECK_GDS) CHECK_LEF=$(CHECK_LEF) CHECK_GDS_ALLOW_EMPTY='$(call flow_variable,GDS_ALLOW_EMPTY)' \
	  python3 handoff/check_gds.py > $(CHECK_WORK)/gds.log 2>&1; \
	  grep -E '^(ok|FAIL|Traceback)' $(CHECK_WORK)/gds.log; grep -q '^HANDOFF CHECK PASS' $(CHECK_WORK)/gds.log; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "handoff-check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ALL REVISIONS
handoff-all:
	$(MAKE) --no-print-directory handoff REVISION=base
	$(MAKE) --no-print-directory handoff REVISION=production
	$(MAKE) --no-print-directory handoff REVISION=grade
	$(MAKE) --no-print-directory handoff REVISION=lp
	$(MAKE) --no-print-directory handoff REVISION=lp_metal
	$(MAKE) --no-print-directory handoff REVISION=square
	$(MAKE) --no-print-directory handoff REVISION=square_b
