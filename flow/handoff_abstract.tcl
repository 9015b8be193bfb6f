read_db $::env(ABSTRACT_ODB)

# Each layer that the block uses is obstructed over the whole die, so the chip routes
# nothing across it
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
