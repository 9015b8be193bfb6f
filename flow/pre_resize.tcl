source $::env(FLOW_SCRIPTS)/scan_en_tree.tcl
source $::env(FLOW_SCRIPTS)/spare_cells.tcl
