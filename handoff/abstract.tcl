read_db $::env(HANDOFF_DB)

# The block fills M1 to M7 and carries only its supply straps on M8, so each layer in use is
# blocked over the whole outline. The chip reaches the straps from M9.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
