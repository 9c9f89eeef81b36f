# One corner a session, so that the fast model carries no clock-to-output of the slow one.
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

write_timing_model -library_name fde_$::env(HANDOFF_CORNER) -cell_name fde $::env(HANDOFF_LIB)
