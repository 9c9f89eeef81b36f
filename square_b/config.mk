# Revision B of the square derivative: the square's netlist, outline, pins, macro places, tree and
# spares, with the buffering, sizing and cell choice of placement and repair set for area and
# power.
include $(dir $(lastword $(MAKEFILE_LIST)))../square/config.mk
FDE_SQUARE_B := $(FDE_ROOT)/square_b

# LIBRARIES
# The netlist is the square's, synthesized with the platform's list of barred cells. Layout may
# also use the smallest gates (xp sizes), which the platform bars to ease congestion: repair and
# power recovery then size cells off the critical paths down to them.
override export DONT_USE_CELLS = *x1p*_ASAP7* SDF* ICG* DFFHQx4*
# The ports keep the square's buffer. The smallest usable buffer would now be the delay cell
# HB1xp67, which the port-register step does not take for a buffer, so it would leave every
# port register where placement put it.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx3_ASAP7_75t_SL

# MACROS
# The north row stands upright. Flipped, it put the coefficient stores' read data at the far end
# of their channel, where setup repair after the tree spent 896 um2 of buffers on them (final
# layout 3); upright, the clock pins are the ones at the far end, and the tree's channel step
# below carries their clock up the channel.
export FDE_NORTH_ORIENTATIONS = R0 MY R0 MY R0 MY R0

# PLACEMENT
# Timing-driven placement weights the nets by slack but keeps none of the buffers of its own
# trial repairs, which answer intermediate placements. Design repair then buffers the final
# placement once, after the drivers that one size up serves are sized.
export GPL_KEEP_OVERFLOW = 0
export PRE_RESIZE_TCL = $(FDE_SQUARE_B)/pre_resize.tcl

# CLOCK TREE AND POWER RECOVERY
# After the tree's repair, paths with more than 20 ps of setup slack give it up for smaller
# cells and higher thresholds, and hold is repaired again in both modes.
export POST_CTS_TCL = $(FDE_SQUARE_B)/cts_finish.tcl
export FDE_RECOVERY_MARGIN = 20
# A gated macro whose clock repair had buffered for slew gets its own feed buffer of this master,
# and its gate moves half way up the wire (cts_finish.tcl, channel clocks).
export FDE_CHANNEL_FEED = BUFx12f_ASAP7_75t_L

# ROUTING
# With the smallest gates free, one gcell edge in the north-west corner, beside the first
# spectrum buffer's west pins, was one track short (capacity 6, usage 7) with the stepping's 15%
# of each layer's tracks kept back (congestion report of global route, final layout 3). 12% kept
# back gives global routing that track; the upright row of final layout 5 keeps that setting.
export FDE_ROUTE_ADJUSTMENT = 0.12
