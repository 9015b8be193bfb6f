foreach lef $::env(SDF_LEFS) {
  read_lef $lef
}
foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}
read_def $::env(SDF_DEF)

set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SDF_SPEF)

# Arcs that the shift mode's constants turn off still get their delays
write_sdf -digits 4 -compute_unused_arcs $::env(SDF_FILE)
