source $::env(FLOW_SCRIPTS)/scan_en_tree.tcl
source $::env(FLOW_SCRIPTS)/spare_cells.tcl

# SRAM READ DATA
# Each read data pin drives its own capture flop, placed in front of the bank's pins. Repair
# strung one or two size 1 buffers on such nets, 0.11 ns each on the reads that set the
# clock (run R17), so these nets are kept as they are.
set read_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
      incr read_nets
    }
  }
}
utl::info FLW 945 "SRAM read data: $read_nets nets kept from repair"
