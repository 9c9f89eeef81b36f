# The square derivative takes the low-power stepping's settings, constraints, spare cells and
# gated macro clocks, in its own outline, macro rows and pins.
include $(dir $(lastword $(MAKEFILE_LIST)))../lp/config.mk
FDE_SQUARE := $(FDE_ROOT)/square

# FLOORPLAN
# 738 rows of 0.27 um: a core of 199.26 um and a die of 201.96 um a side, 40,788 um2
export FDE_CORE_ROWS = 738
export FDE_ASPECT = 1

# MACROS
# Orientations west to east, channels east to west. North row: the decision, coefficient and
# spectrum pairs; the coefficient pair gets 22.68 um against the released 13.23 um, since its
# 1,050 wires turn into the logic at the channel's mouth, and the decision pair's 152 the least. South row: the strip east of the last delay line, then the inverse and
# forward pairs, with the first delay line facing the open logic to its west.
export MACRO_PLACEMENT_TCL = $(FDE_SQUARE)/macros.tcl
export FDE_NORTH_ORIENTATIONS = MX R180 MX R180 MX R180 MX
export FDE_NORTH_CHANNELS = 9.72 22.68 14.04
export FDE_SOUTH_ORIENTATIONS = R0 MY R0 MY R0 MY
export FDE_SOUTH_CHANNELS = 10.8 10.8 10.8
# Depth of the soft-blocked band below each north channel's mouth
export FDE_MOUTH_DEPTH = 10.8

# PINS
# The data ports' registers are set beside their pins before design repair.
export PRE_IO_PLACEMENT_TCL = $(FDE_SQUARE)/pins.tcl
export PRE_RESIZE_TCL = $(FDE_SQUARE)/pre_resize.tcl
# Each output that logic drives after the port-register step gets a buffer beside its pin
# (port_buffers.tcl): sign-off wants a buffer between logic and every port.
export FDE_PORT_BUFFER = BUFx3_ASAP7_75t_SL

# SPARE CELLS
# 8 by 8 groups over the square, 832 cells.
export FDE_SPARE_GROUPS = 8 8

# CLOCK TREE
# The gates of each branch hang from one buffer a level up (low-power stepping's clock report).
export FDE_GATE_FEED = BUFx12f_ASAP7_75t_L
# The builder meets the finish step's 60 ps on every clock net, so that no branch is sized up
# after it and no leaf group comes early (finding of the stepping's clock report).
export FDE_TREE_CLOCK_SLEW = 60
export FDE_TREE_SPREAD = 12
