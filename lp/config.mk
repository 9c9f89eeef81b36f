# The low-power stepping takes the base's hooks and settings and the production revision's
# constraints, and adds spare cells after global placement. The base's repair margins stand:
# 10 ps of setup and hold margin over the production stepping's 10 ps of hold uncertainty, and
# slew repair at 20% under the 75 ps limit, here 60 ps.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# CONSTRAINTS
export SDC_FILE = $(FDE_ROOT)/lp/flow.sdc
export FDE_SDC = $(FDE_ROOT)/eco/func.sdc
export FDE_SHIFT_SDC = $(FDE_ROOT)/eco/shift.sdc

# SPARE CELLS
# 10 by 6 groups of twelve cells and a tie cell, 780 cells, about 1% of the synthesized ones: gates of each
# common function and two flops a group, in RVT for their leakage.
export POST_GLOBAL_PLACE_TCL = $(FDE_FLOW)/spare_cells.tcl
export FDE_SPARE_GROUPS = 10 6
export FDE_SPARE_TIE = TIELOx1_ASAP7_75t_R
export FDE_SPARE_CELLS = INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R \
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
  AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R

# CLOCK TREE
# Each gate of a macro clock pin takes the place of that macro's feed buffer in the base's tree
# (flow/gated_macro_clocks.tcl): beside the branch buffer nearest the macro, driving the wire up
# the channel to the pin buffers, as many stages from the root as the registers. It is sized as
# the base's BUFx8 feed.
export PRE_CTS_TCL = $(FDE_FLOW)/gated_macro_clocks.tcl
export FDE_MACRO_GATE = ICGx8DC_ASAP7_75t_R
# The gates of each branch hang from one buffer a level up: four gates on the input net of one
# branch buffer took its far loads to 94 ps.
export FDE_GATE_FEED = BUFx12f_ASAP7_75t_L

# ROUTING
# With the stepping's clock gates and spare cells, the fifth of each layer's tracks that the base
# keeps back left one gcell edge at the lower right corner of the first coefficient macro one
# track short, where its read data leave for the capture registers below it (congestion report
# of global route, attempt with the gates as feeds). The stepping keeps back 15%; usage stays
# about 15%.
export FDE_ROUTE_ADJUSTMENT = 0.15
