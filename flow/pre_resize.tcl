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

# PIXEL INPUT BUFFERS
# The pixel pins enter on Metal5 over lane 0's two lowest banks, about 1 mm from the
# pixel input's logic in the spine. Left to placement, each port buffer stood next to that
# logic, so the chip's driver saw the whole wire, which the timing views lump into the
# pin (input hold 21 ps optimistic at the slow corner, run R17). The buffers go to the
# channel between lane 0's first two window banks, the nearest rows to the pins, and the
# long wire lies behind them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set lane0 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {g_lane\\\[0\\\].u_lane.g_bank\\\[[01]\\\]*} [$inst getName]]} {
    lappend lane0 [$inst getBBox]
  }
}
set channel_y0 [tcl::mathfunc::min {*}[lmap box $lane0 {$box yMax}]]
set channel_y1 [tcl::mathfunc::max {*}[lmap box $lane0 {$box yMin}]]
set buffer_y [expr {($channel_y0 + $channel_y1) / 2}]
# East of the spare cluster that serves the banks' capture flops at the channel's west end
set buffer_x [expr {[$core xMin] + round(180.0 * $dbu)}]
set moved 0
foreach port [$block getBTerms] {
  if {![string match pix_* [$port getName]] || [$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
      $inst setLocation [expr {$buffer_x + ($moved % 8) * round(4.8 * $dbu)}] \
        [expr {$buffer_y + ($moved / 8 - 4) * round(3.78 * $dbu)}]
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
}
utl::info FLW 946 [format "Pixel input buffers: %d placed at (%.1f, %.1f) between lane 0's window banks 0 and 1" \
  $moved [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}]]
