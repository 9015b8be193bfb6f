# CLOCK TRUNK
# Both clock ports lie at the southwest corner. Each clock runs in a buffered trunk east
# along the south channel and north up the spine to a hub between the SRAM columns, at
# the middle of the core's height. The cfg clock mux, the shift group gates, the group
# ring and the reset synchronizers start at the hub, and the tree builder grows the tree
# below them, moving gates where their branches need them.
# The trunk buffers are dont_touch, so the builder starts from the trunk's end and keeps
# the trunk. Given the gate outputs as -clk_nets instead, it built each branch alone and
# left them up to 2.3 ns apart.
set trunk_buffer sg13g2_buf_8
set buffer_spacing 800.0
set channel_offset 20.0
set trunk_pitch 4.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_xmid [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]

# The spine lies between the west and the east column of SRAMs
set spine_x0 [expr {double([$core xMin]) / $dbu}]
set spine_x1 [expr {double([$core xMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $core_xmid * $dbu} {
    set spine_x0 [expr {max($spine_x0, double([$box xMax]) / $dbu)}]
  } else {
    set spine_x1 [expr {min($spine_x1, double([$box xMin]) / $dbu)}]
  }
}
set hub_x [expr {($spine_x0 + $spine_x1) / 2}]
set hub_y [expr {($core_y0 + $core_y1) / 2}]
set channel_y [expr {$core_y0 + $channel_offset}]

proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Point at a given distance along the way from the port: up into the channel, east, north
proc trunk_point {port_x lane_y hub_x hub_y distance} {
  set legs [list [list $port_x 0.0 $port_x $lane_y] [list $port_x $lane_y $hub_x $lane_y] [list $hub_x $lane_y $hub_x $hub_y]]
  foreach leg $legs {
    lassign $leg x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length} {
      set share [expr {$length > 0 ? $distance / $length : 0}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [list $hub_x $hub_y]
}

# NON-DEFAULT RULE
# Twice the width and the spacing on Metal4 and Metal5, which the trunk takes
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}

# TRUNKS
# A buffer stands where the trunk enters the channel and then every buffer_spacing. The
# last one drives the hub. The buffers are kept from later sizing and removal.
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set trunk_nets {}
set trunk_buffers {}
set lane 0
foreach port_name {clk_core clk_cfg} {
  set port [$block findBTerm $port_name]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
  set lane_y [expr {$channel_y + $lane * $trunk_pitch}]
  set length [expr {abs($hub_x - $port_x) + abs($hub_y - $lane_y)}]
  set stages [expr {int(ceil($length / $buffer_spacing))}]
  set net [$port getNet]
  lappend trunk_nets $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    lassign [trunk_point $port_x $lane_y $hub_x $hub_y [expr {$lane_y + $stage * $buffer_spacing}]] x y
    set buffer [odb::dbInst_create $block $trunk_master ${port_name}_trunk_buf_$stage]
    set next [odb::dbNet_create $block ${port_name}_trunk_$stage]
    $next setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $next
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    place_at $buffer $x $y
    lappend trunk_buffers [$buffer getName]
    lappend trunk_nets $next
    set net $next
    utl::info FLW 930 [format "%s trunk buffer %d at (%.1f, %.1f)" $port_name $stage $x $y]
  }
  set hub_net($port_name) $net
  incr lane
}

# HUB
# The clk_cfg trunk ends on the clock mux alone. On the clk_core trunk a buffer like the
# trunk's stands beside the mux and takes every other load, so that both trunks end on the
# same load and reach the mux together.
foreach iterm [$hub_net(clk_cfg) getITerms] {
  if {![$iterm isOutputSignal]} {
    set mux [$iterm getInst]
  }
}
set core_hub [odb::dbInst_create $block $trunk_master clk_core_hub_buf]
set core_hub_net [odb::dbNet_create $block clk_core_hub]
$core_hub_net setSigType CLOCK
foreach iterm [$hub_net(clk_core) getITerms] {
  if {![$iterm isOutputSignal] && [$iterm getInst] ne $mux} {
    $iterm disconnect
    $iterm connect $core_hub_net
  }
}
[$core_hub findITerm A] connect $hub_net(clk_core)
[$core_hub findITerm X] connect $core_hub_net
lappend trunk_buffers [$core_hub getName]

foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [get_cells $trunk_buffers]

# The mux, the hub buffer, the group gates and ring and the reset synchronizers start at
# the hub. The tree builder may move the gates towards their branches.
set hub_cells [list $core_hub]
foreach net [list $hub_net(clk_cfg) $core_hub_net] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend hub_cells [$iterm getInst]
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match u_scan_groups.* [$inst getName]] || [string match *reset_sync.* [$inst getName]]} {
    lappend hub_cells $inst
  }
}
set hub_cells [lsort -unique $hub_cells]
set column 0
foreach inst $hub_cells {
  place_at $inst [expr {$hub_x + 8.0 * ($column % 6 - 3)}] [expr {$hub_y + 4.0 * ($column / 6)}]
  incr column
}
utl::info FLW 931 [format "Clock hub at (%.1f, %.1f) with %d cells" $hub_x $hub_y [llength $hub_cells]]
