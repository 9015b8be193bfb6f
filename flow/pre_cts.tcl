source $::env(FLOW_SCRIPTS)/sram_ties.tcl
source $::env(FLOW_SCRIPTS)/clock_trunk.tcl
