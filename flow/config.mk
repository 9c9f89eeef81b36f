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
