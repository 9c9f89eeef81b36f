# PRODUCTION STEPPING
# The engineering samples' scan shift constraints stand as they are. Only the two figures that
# the production stepping takes after engineering-silicon correlation change below.
source [file join [file dirname [file normalize [info script]]] .. constraints shift.sdc]

# Hold uncertainty is 10 ps in place of 5, the production figure of the specification's targets.
set_clock_uncertainty -hold 10 [all_clocks]

# Max transition is 75 ps in place of 100 on every net, clock nets included, the production
# figure of the specification's targets.
set_max_transition 75 [current_design]
