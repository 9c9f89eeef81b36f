# The 1.25 GHz grade takes the base's floorplan, grid, scan and tree hooks unchanged, and differs
# in its constraints and in the settings below.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# CONSTRAINTS
# Scan shift keeps the production stepping's constraints, whose period the grade shares.
export SDC_FILE = $(FDE_ROOT)/grade/func.sdc
export FDE_SDC = $(FDE_ROOT)/grade/func.sdc
export FDE_SHIFT_SDC = $(FDE_ROOT)/eco/shift.sdc
