# Metal5 links of the VDD grid over the logic column, on the repaired database
read_db $::env(ECO_WORK)/3_timing.odb
source $::env(ECO_SCRIPTS)/grid_fix.tcl
write_db $::env(ECO_WORK)/4_grid.odb
