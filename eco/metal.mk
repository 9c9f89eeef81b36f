.PHONY: metal-sources metal-synth metal-bench metal-eco metal-scope metal-scope-fault metal-checks \
  metal-check-floorplan metal-scan-shift metal-x-check metal-cells metal-clocks metal-power metal-picture signoff-metal

# METAL REVISION
# The low-power stepping changed in metal alone: the register slave's error rule and ID. Its RTL
# and testbench are the stepping's copy with the patches of eco/ applied; the change is made on
# the stepping's routed database with its spare cells, under the flow variant lp_metal and the
# build folder build/lp_metal.
METAL := build/lp_metal
METAL_VARIANT := lp_metal
METAL_PATCHES := $(LP_PATCHES) eco/lp_metal_rtl.patch eco/lp_metal_tb.patch
METAL_RTL_FILES := $(addprefix $(METAL)/,$(RTL_FILES))
METAL_DESIGN := $(METAL)/design.json

metal-sources: $(METAL)/sources.done

$(METAL)/sources.done: $(RTL_FILES) tb/fde_tb.sv $(wildcard tb/cells/*.sv) $(METAL_PATCHES) design.json lp/design.py
	rm -rf $(METAL)/rtl $(METAL)/tb
	mkdir -p $(METAL)
	cp -r rtl tb $(METAL)/
	for patch in $(METAL_PATCHES); do \
	  patch -d $(METAL) -p1 --forward --no-backup-if-mismatch --reject-file=- < $(CURDIR)/$$patch || exit 1; \
	done
	python3 lp/design.py design.json $(METAL) > $(METAL_DESIGN)
	touch $@

$(METAL_DESIGN): $(METAL)/sources.done

# The patched RTL synthesized as the stepping's is, for sign-off's equivalence check.
METAL_SYNTH := $(METAL)/synth.v

metal-synth: $(METAL_SYNTH)

$(METAL_SYNTH): $(METAL)/sources.done constraints/func.sdc tools/synth.tcl
	$(MAKE) --no-print-directory synth BUILD=$(METAL)/synthesis RTL_FILES="$(METAL_RTL_FILES)" FLOW_CONFIG=$(CURDIR)/lp/config.mk
	cp $(METAL)/synthesis/synth.v $@

# The patched bench on the patched RTL, every run.
metal-bench: $(METAL_DESIGN)
	signoff run signoff/fde_lp_metal.toml --only design,bench --out build/signoff/lp-metal-bench

# ECO
# Results follow the flow's layout under the variant lp_metal; the hand-off files go to
# build/lp_metal. The stepping's routed database is the start. Its own make always runs, so the
# ECO depends on a checksum of the database, which changes only with its content.
METAL_START_DB := $(LP_FINAL_DB)
METAL_START_STAMP := $(METAL)/start.sha

$(METAL_START_STAMP): lp-final
	@mkdir -p $(METAL)
	@sha256sum $(METAL_START_DB) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
METAL_FLOW_RESULTS := $(FLOW_WORK)/results/asap7/fde/$(METAL_VARIANT)
METAL_FLOW_LOGS := $(FLOW_WORK)/logs/asap7/fde/$(METAL_VARIANT)
METAL_FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/fde/$(METAL_VARIANT)
METAL_FINAL_DEF := $(METAL)/final.def
METAL_FINAL_NETLIST := $(METAL)/final.v
METAL_FINAL_GDS := $(METAL)/final.gds
METAL_SCRIPTS := eco/metal.tcl eco/logic.tcl eco/modes.tcl

# SETTINGS
# Wires stay on M4 and below, so that the masks from V4 up are the stepping's. A net that the
# change taps farther than 20 um from its new gate is reached through a spare buffer, and a spare
# buffer's wire gets another one every 30 um on the way. A tapped net whose transition is over
# 50 ps before the change is passed over where another one computes the term. The ID words are
# those of the interface note's revision table.
METAL_TOP_LAYER ?= M4
METAL_TAP_UM ?= 20
METAL_REPEAT_UM ?= 30
METAL_SLEW_AIM_PS ?= 50
METAL_ID_OLD ?= 0x46444532
METAL_ID_NEW ?= 0x46444533

METAL_ENVIRONMENT = $(ECO_ENVIRONMENT) METAL_START_DB=$(METAL_START_DB) \
  METAL_RESULTS=$(METAL_FLOW_RESULTS) METAL_REPORTS=$(METAL_FLOW_REPORTS) \
  METAL_TOP_LAYER=$(METAL_TOP_LAYER) METAL_TAP_UM=$(METAL_TAP_UM) METAL_REPEAT_UM=$(METAL_REPEAT_UM) \
  METAL_SLEW_AIM_PS=$(METAL_SLEW_AIM_PS) \
  METAL_ID_OLD=$(METAL_ID_OLD) METAL_ID_NEW=$(METAL_ID_NEW)

include tools/metal.mk

metal-eco: $(METAL_FINAL_DEF) $(METAL_FINAL_NETLIST) $(METAL_FINAL_GDS)

$(METAL_FINAL_DEF) $(METAL_FINAL_NETLIST): $(METAL_FLOW_RESULTS)/6_final.odb
	mkdir -p $(METAL)
	cp $(METAL_FLOW_RESULTS)/6_final.def $(METAL_FINAL_DEF)
	cp $(METAL_FLOW_RESULTS)/6_final.v $(METAL_FINAL_NETLIST)

$(METAL_FINAL_GDS): $(METAL_FLOW_RESULTS)/6_final.gds
	cp $< $@

# SCOPE
# The ECO's netlist against the stepping's released netlist: exactly the slave error and the ID
# bit differ. The fault case names the slave error alone, so the ID bit is an unintended change
# there, and the check must fail.
METAL_SCOPE = $(MAKE) --no-print-directory function-scope PRODUCTION=$(METAL) \
  SCOPE_GOLDEN=$(LP_FINAL_NETLIST) SCOPE_CANDIDATE=$(METAL_FINAL_NETLIST)

metal-scope: $(METAL_FINAL_NETLIST)
	$(METAL_SCOPE) SCOPE_POINTS='u_regs\.apb_slverr u_regs\.apb_rdata\[0\]' SCOPE_COUNT=2

metal-scope-fault: $(METAL_FINAL_NETLIST)
	@if $(METAL_SCOPE) SCOPE_POINTS='u_regs\.apb_slverr' SCOPE_COUNT=1; then \
	  echo "metal-scope-fault: the scope check passed with the ID bit left out of the intended points"; exit 1; fi
	@grep -q 'Verdict' $(METAL)/scope/run.log || { echo "metal-scope-fault: the proof gave no verdict"; exit 1; }
	@echo "metal-scope-fault: the scope check failed on the unintended ID bit, as it must"

# OWN CHECKS
# As for the stepping, on the ECO's final layout, in a make whose build folder is the checks'
# own. Only the four-state check of the RTL takes the patched RTL files.
METAL_CHECK_MAKE = $(MAKE) --no-print-directory BUILD=$(METAL)/checks FLOW_CONFIG=$(CURDIR)/lp/config.mk \
  FUNC_SDC=eco/func.sdc SHIFT_SDC=eco/shift.sdc SYNTH_SDC=constraints/func.sdc
METAL_PARASITICS ?= build/signoff/lp-metal/parasitics
METAL_CHECKS = metal-scope metal-scope-fault metal-check-floorplan metal-scan-shift metal-x-check metal-cells \
  metal-clocks metal-power

metal-check-floorplan:
	$(METAL_CHECK_MAKE) check-floorplan CHECKED_DEF=$(METAL_FINAL_DEF)

metal-scan-shift:
	$(METAL_CHECK_MAKE) scan-shift CHECKED_DEF=$(METAL_FINAL_DEF) CHECKED_NETLIST=$(METAL_FINAL_NETLIST)

metal-x-check: $(METAL)/sources.done
	$(METAL_CHECK_MAKE) x-check RTL_FILES="$(METAL_RTL_FILES)"
	$(METAL_CHECK_MAKE) x-check-netlist X_NETLIST=$(METAL_FINAL_NETLIST)

metal-cells: $(METAL_SYNTH)
	$(METAL_CHECK_MAKE) cell-report CHECKED_DEF=$(METAL_FINAL_DEF) CELL_NETLIST=$(METAL_SYNTH)

metal-clocks:
	$(METAL_CHECK_MAKE) clock-report CLOCK_DEF=$(METAL_FINAL_DEF) CLOCK_PARASITICS=$(METAL_PARASITICS) \
	  CLOCK_WORK=$(METAL)/clock_report

METAL_POWER_FOLDER ?= build/signoff/lp-metal
METAL_POWER_REPORT ?= $(METAL)/power_breakdown.rst

metal-power:
	python3 scripts/power_breakdown.py $(METAL_POWER_FOLDER) signoff/fde_lp.limits.toml "Metal revision" > $(METAL_POWER_REPORT)
	grep '^FIGURE' $(METAL_POWER_REPORT)

metal-picture: $(METAL_FINAL_DEF)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=runs/layout_lp_metal.png IMAGE_LEFS="$(LEFS)" IMAGE_ROUTED=1 \
	openroad -no_init -no_splash scripts/picture.tcl

# SIGN-OFF
# The whole sign-off of the ECO's final layout with the patched RTL and bench, then the own
# checks, each run even after a failure.
signoff-metal: metal-eco $(METAL_DESIGN) $(METAL_SYNTH)
	@status=0; \
	signoff run signoff/fde_lp_metal.toml $(SIGNOFF_FLAGS) --out build/signoff/lp-metal || status=1; \
	for check in $(METAL_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "signoff-metal: $$check failed"; }; \
	done; \
	exit $$status
