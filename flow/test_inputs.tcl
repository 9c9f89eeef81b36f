# SCAN ENABLE
# The functional constraints hold scan_en at 0, and repair passes over a constant net. Here it
# is freed but left untimed, so that repair gives it a buffer tree against the slew limit.
# The shift mode times it at sign-off.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
