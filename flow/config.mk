FDE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FDE_FLOW := $(FDE_ROOT)/flow

# DESIGN
export DESIGN_NAME = fde
export DESIGN_NICKNAME = fde
export PLATFORM = asap7
export SDC_FILE = $(FDE_ROOT)/constraints/func.sdc

# LIBRARIES
# The first threshold named gives the flops, taps and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
FDE_MACROS = fakeram_256x128 fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(FDE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(FDE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The platform's own list would overwrite a plain assignment. DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# CORNERS
# The SRAMs have one typical view, which stands in both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FDE_FLOW)/outline.tcl
export FDE_UTILIZATION = 0.54
export FDE_CORE_MARGIN = 1.35
# frozen outline: 519 rows of 0.27 um, die 285.66 x 142.83 um
export FDE_CORE_ROWS = 519
export POST_FLOORPLAN_TCL = $(FDE_FLOW)/scan_replace.tcl
export MAX_ROUTING_LAYER = M7

# MACROS
export MACRO_PLACEMENT_TCL = $(FDE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export FDE_CHANNEL_MIN = 8
export FDE_MACRO_GAP = 1.08

# TAPS
# The stock tap placement leaves the short rows of the macro channels without taps.
export POST_TAPCELL_TCL = $(FDE_FLOW)/channel_taps.tcl

# POWER GRID
export PDN_TCL = $(FDE_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FDE_FLOW)/scan_stitch.tcl
export FDE_SCAN_CHAINS = 16
export PRE_IO_PLACEMENT_TCL = $(FDE_FLOW)/pins.tcl
export PRE_RESIZE_TCL = $(FDE_FLOW)/test_inputs.tcl
export POST_RESIZE_TCL = $(FDE_FLOW)/place_checks.tcl

# CLOCK TREE
# The tree is built alone. Its POST hook sources the SDC again, since the port budgets follow
# the tree, and repairs setup and hold at both corners.
export FDE_SDC = $(FDE_ROOT)/constraints/func.sdc
export FDE_SHIFT_SDC = $(FDE_ROOT)/constraints/shift.sdc
export PRE_CTS_TCL = $(FDE_FLOW)/cts_setup.tcl
export POST_CTS_TCL = $(FDE_FLOW)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -max_slew 45 -max_skew 25 -sink_clustering_size 24 -sink_clustering_max_diameter 30

# REPAIR
# Margins in ps. Hold keeps 10 ps over the 5 ps uncertainty, and slew repair aims at 80 ps.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = $(FDE_FLOW)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(FDE_FLOW)/route_gate.tcl

# FINISHING
# The fakeregfiles have no layout either, so every fake macro stays a black box in the GDS.
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(FDE_FLOW)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(FDE_FLOW)/final_corners.tcl
export SKIP_REPORT_METRICS = 1
