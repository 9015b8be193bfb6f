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
# pin (input hold 21 ps optimistic at the slow corner, run R17). The buffers therefore
# stand in the nearest rows to the pins, with the long wire behind them.
# Over the banks a port net can turn only in the 14.7 um strip west of the column, which
# has 47 vertical tracks, so the buffers are split by pin height: a pin over the template
# bank gets its buffer in the south channel, and a pin over window bank 0 in the channel
# above it. Each half of the strip then carries about 33 nets, where all 66 buffers above
# window bank 0 had 63 climbing it (run R19).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  switch -glob -- [$inst getName] {
    {g_lane\\\[0\\\].u_lane.u_template*} {set template [$inst getBBox]}
    {g_lane\\\[0\\\].u_lane.g_bank\\\[0\\\]*} {set window0 [$inst getBBox]}
    {g_lane\\\[0\\\].u_lane.g_bank\\\[1\\\]*} {set window1 [$inst getBBox]}
  }
}
set split_y [expr {([$template yMax] + [$window0 yMin]) / 2}]
set south_y [expr {([$core yMin] + [$template yMin]) / 2}]
set north_y [expr {([$window0 yMax] + [$window1 yMin]) / 2}]
# East of the spare cluster that serves the banks' capture flops at the channel's west end
set buffer_x [expr {[$core xMin] + round(180.0 * $dbu)}]
set placed [dict create south 0 north 0]
foreach port [$block getBTerms] {
  if {![string match pix_* [$port getName]] || [$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  set pin_y [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2}]
  set side [expr {$pin_y < $split_y ? "south" : "north"}]
  set buffer_y [expr {$side eq "south" ? $south_y : $north_y}]
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
      set index [dict get $placed $side]
      $inst setLocation [expr {$buffer_x + ($index % 8) * round(4.8 * $dbu)}] \
        [expr {$buffer_y + ($index / 8 - 2) * round(3.78 * $dbu)}]
      $inst setPlacementStatus PLACED
      dict incr placed $side
    }
  }
}
utl::info FLW 946 [format "Pixel input buffers: %d in the south channel at y %.1f, %d between window banks 0 and 1 at y %.1f, from x %.1f" \
  [dict get $placed south] [expr {double($south_y) / $dbu}] [dict get $placed north] [expr {double($north_y) / $dbu}] \
  [expr {double($buffer_x) / $dbu}]]
