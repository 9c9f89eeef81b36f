# The 1.25 GHz grade takes the base's hooks and settings unchanged and differs in its
# constraints alone. The base's repair margins stand: 10 ps of setup and hold margin, here over
# 10 ps of hold uncertainty, and slew repair at 20% under the limit, here 60 ps.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# CONSTRAINTS
# Scan shift keeps the production stepping's constraints, whose period the grade shares.
export SDC_FILE = $(FDE_ROOT)/grade/func.sdc
export FDE_SDC = $(FDE_ROOT)/grade/func.sdc
export FDE_SHIFT_SDC = $(FDE_ROOT)/eco/shift.sdc
