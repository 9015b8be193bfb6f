foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The port budgets take their reference pins at this corner's mean clock arrival
set ::env(SIGNOFF_MODE) $::env(VIEWS_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

report_worst_slack -max
report_worst_slack -min
write_sdc -digits 4 $::env(VIEWS_OUT)
