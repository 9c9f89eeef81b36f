.PHONY: lp-sources lp-synth lp-place lp-timing lp-final lp-early lp-bench lp-check-floorplan lp-frozen \
  lp-equivalence lp-cells lp-clocks lp-scan-shift lp-x-check lp-picture lp-power lp-gate-check lp-gate-check-each lp-open-equivalence lp-open-fault signoff-lp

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
  FUNC_SDC=eco/func.sdc SHIFT_SDC=eco/shift.sdc SYNTH_SDC=constraints/func.sdc \
  EXTRA_PLACE_HOOKS="lp/flow.sdc flow/spare_cells.tcl" EXTRA_CTS_HOOKS=flow/gated_macro_clocks.tcl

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

# The stepping's die, core and pins against the base layout's, by sign-off's frozen check; CI
# runs it on the two placed layouts.
lp-frozen: $(LP_DESIGN)
	signoff run signoff/fde_lp.toml --only frozen -D layout=$(LP)/placed -D pins_from=$(BUILD)/placed \
	  --out build/signoff/lp-frozen

lp-cells:
	$(LP_MAKE) cell-report CHECKED_DEF=$(LP_CHECKED_DEF) CELL_NETLIST=$(LP)/synth.v

lp-early: $(LP_DESIGN)
	signoff run signoff/fde_lp.toml --early $(LP)/placed.def --out build/signoff/lp-early

# The locked bench on the stepping's RTL, every run; the gates' assertions run with it.
lp-bench: $(LP_DESIGN)
	signoff run signoff/fde_lp.toml --only design,bench --out build/signoff/lp-bench

lp-equivalence:
	$(LP_MAKE) equivalence

# GATE CHECKS
# Three copies of the stepping's RTL. In the first, each new gate's enable is cut short by a
# cycle (the first cycle of every enabled run is lost), and the locked bench must fail on the
# gates' assertions. In the second, every new gate is held open, and equivalence must find that
# copy equal to the production revision. In the third, the single-port wrappers' gates are held
# shut, and the same comparison must find a difference.
LP_CUT := $(LP)/gate_cut
LP_OPEN := $(LP)/gate_open
LP_CUT_FOLDER := build/signoff/lp-gate-cut

$(LP_CUT)/sources.done: $(LP)/sources.done
	rm -rf $(LP_CUT) && mkdir -p $(LP_CUT)
	cp -r $(LP)/rtl $(LP)/tb $(LP_CUT)/
	sed -i -E 's/^( *)assign (gate_enable|read_gate_enable|write_gate_enable) = (chip_enable|read_enable|write_enable);/\1logic previous_\3;\n\1always_ff @(posedge clk) previous_\3 <= \3;\n\1assign \2 = \3 \& previous_\3;/' \
	  $(LP_CUT)/rtl/fde_sram_1rw.sv $(LP_CUT)/rtl/fde_sram_1r1w.sv
	test $$(cat $(LP_CUT)/rtl/fde_sram_1rw.sv $(LP_CUT)/rtl/fde_sram_1r1w.sv | grep -c '_enable & previous_') -eq 3
	python3 lp/design.py design.json $(LP_CUT) > $(LP_CUT)/design.json
	touch $@

lp-gate-check: $(LP_CUT)/sources.done
	@if signoff run signoff/fde_lp.toml --only design,bench -D design_file=$(LP_CUT)/design.json \
	  --out $(LP_CUT_FOLDER) > $(LP_CUT)/signoff.log 2>&1; then \
	  echo "lp-gate-check: the bench passed with every gate's enable cut short"; exit 1; fi
	@runs=$$(grep -c 'fail run/' $(LP_CUT)/signoff.log); \
	gates=$$(grep -c -E 'fail run/.*fde_sram_1r(w|1w)\.sv:[0-9]+: Assertion failed' $(LP_CUT)/signoff.log); \
	grep -m3 'fail run/' $(LP_CUT)/signoff.log | cut -c1-160; \
	if [ $$runs -eq 0 ] || [ $$runs -ne $$gates ]; then \
	  echo "lp-gate-check: $$runs runs failed, $$gates of them at the gates' assertions"; exit 1; fi; \
	echo "lp-gate-check: the gates' assertions caught the cut enable in $$gates runs"

# Each gate on its own: one copy a gate, in which only that gate is cut short, and the locked
# bench must fail in that copy, each failing run at the assertion that guards the cut gate, in
# the cut instance.
LP_CUT_GATES = $(shell python3 lp/cut_gate.py --list)

lp-gate-check-each: $(LP)/sources.done
	@status=0; gates=0; \
	for gate in $(LP_CUT_GATES); do \
	  gates=$$((gates + 1)); \
	  copy=$(LP)/gate_cut_$$gate; rm -rf $$copy && mkdir -p $$copy && cp -r $(LP)/rtl $(LP)/tb $$copy/ || exit 1; \
	  expected=$$(python3 lp/cut_gate.py $$copy/rtl $$gate) || exit 1; \
	  python3 lp/design.py design.json $$copy > $$copy/design.json || exit 1; \
	  site=$${expected%% *}; instance=$${expected#* }; \
	  if signoff run signoff/fde_lp.toml --only design,bench -D design_file=$$copy/design.json \
	    --out build/signoff/lp-gate-cut-$$gate > $$copy/signoff.log 2>&1; then \
	    echo "lp-gate-check-each: $$gate: the bench passed with the gate cut short"; status=1; continue; fi; \
	  runs=$$(grep -c 'fail run/' $$copy/signoff.log); \
	  caught=$$(grep -c -E "fail run/.*$$site: Assertion failed in fde_tb\.$$instance: " $$copy/signoff.log); \
	  if [ $$runs -eq 0 ] || [ $$runs -ne $$caught ]; then \
	    grep -m1 'fail run/' $$copy/signoff.log | cut -c1-170; \
	    echo "lp-gate-check-each: $$gate: $$runs runs failed, $$caught of them at $$site in the cut instance"; status=1; \
	  else echo "lp-gate-check-each: $$gate: $$caught runs failed, each at $$site in the cut instance"; fi; \
	done; \
	[ $$gates -eq 15 ] || { echo "lp-gate-check-each: $$gates gates listed, 15 expected"; status=1; }; \
	exit $$status

$(LP_OPEN)/sources.done: $(LP)/sources.done
	rm -rf $(LP_OPEN) && mkdir -p $(LP_OPEN)
	cp -r $(LP)/rtl $(LP_OPEN)/
	sed -i -E 's/^(    |  )assign (gate_enable|read_gate_enable|write_gate_enable) = (chip_enable|read_enable|write_enable);/\1assign \2 = 1'"'"'b1;/' \
	  $(LP_OPEN)/rtl/fde_sram_1rw.sv $(LP_OPEN)/rtl/fde_sram_1r1w.sv
	test $$(grep -c "gate_enable = 1'b1;" $(LP_OPEN)/rtl/fde_sram_1rw.sv $(LP_OPEN)/rtl/fde_sram_1r1w.sv | awk -F: '{s+=$$2} END {print s}') -eq 5
	touch $@

# The copy with the gates held open and the production RTL are synthesized by the same script.
# Each netlist is proved against its own RTL, and the two netlists against each other in both
# directions, since each comparison runs one way.
LP_OPEN_FILES = $(addprefix $(LP_OPEN)/,$(RTL_FILES))

lp-open-equivalence: $(LP_OPEN)/sources.done $(PRODUCTION_SYNTH)
	$(MAKE) --no-print-directory equivalence-rtl BUILD=$(LP_OPEN) RTL_FILES="$(LP_OPEN_FILES)"
	$(MAKE) --no-print-directory equivalence-rtl BUILD=$(PRODUCTION)/synthesis RTL_FILES="$(PRODUCTION_RTL_FILES)"
	$(MAKE) --no-print-directory equivalence-netlists BUILD=$(LP_OPEN) RTL_FILES="$(LP_OPEN_FILES)" \
	  EQ_GOLDEN_NETLIST=$(PRODUCTION_SYNTH)
	$(MAKE) --no-print-directory equivalence-netlists BUILD=$(PRODUCTION)/synthesis RTL_FILES="$(PRODUCTION_RTL_FILES)" \
	  EQ_GOLDEN_NETLIST=$(LP_OPEN)/synth.v

LP_SHUT := $(LP)/gate_shut

$(LP_SHUT)/sources.done: $(LP_OPEN)/sources.done
	rm -rf $(LP_SHUT) && mkdir -p $(LP_SHUT)
	cp -r $(LP_OPEN)/rtl $(LP_SHUT)/
	sed -i "s/assign gate_enable = 1'b1;/assign gate_enable = 1'b0;/" $(LP_SHUT)/rtl/fde_sram_1rw.sv
	test $$(grep -c "gate_enable = 1'b0;" $(LP_SHUT)/rtl/fde_sram_1rw.sv) -eq 1
	touch $@

lp-open-fault: $(LP_SHUT)/sources.done $(PRODUCTION_SYNTH)
	$(MAKE) --no-print-directory equivalence-netlists BUILD=$(LP_SHUT) RTL_FILES="$(addprefix $(LP_SHUT)/,$(RTL_FILES))" \
	  EQ_GOLDEN_NETLIST=$(PRODUCTION_SYNTH) EQ_EXPECT=differ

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

signoff-lp: lp-final $(LP_DESIGN) $(FINAL_DEF)
	@status=0; \
	signoff run signoff/fde_lp.toml $(SIGNOFF_FLAGS) --out build/signoff/lp || status=1; \
	for check in $(LP_FINAL_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check LP_CHECKED_DEF=$(LP_FINAL_DEF) || { status=1; echo "signoff-lp: $$check failed"; }; \
	done; \
	exit $$status
