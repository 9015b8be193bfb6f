# Functional patch of the routed database: the patch's cells and connections, the sweep
# of the cones they replace, placement in free sites with every start cell locked, clock
# and scan links of the new registers, spare cells, and the incremental route of the
# touched nets. The router's incremental session has to span the edits, so this stage is
# one session that saves a database after the edits and another after routing.
source $::env(ECO_SCRIPTS)/eco_common.tcl

set work $::env(ECO_WORK)
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# START CELLS
set channel [open $work/start_cells.txt w]
foreach inst [$block getInsts] {
  puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $channel

# Fillers are taken out for the placement and put back where the patch leaves room
set fillers [eco_take_fillers $block]

source $::env(FLOW_SCRIPTS)/route.tcl
source $::env(FLOW_SCRIPTS)/fastroute.tcl
global_route -start_incremental

# NETLIST EDITS
set ::eco_added {}
set ::eco_removed {}
set ::eco_touched [dict create]
set ::eco_clocks [dict create]
set ::eco_registers {}
set ::eco_ties 0

proc eco_touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::eco_touched [$net getName] 1
  }
}

# The net of a reference from the patch file: a new net, an old net by the name that the
# patch script proved against the routed netlist, an input port's buffered net, or a tie
# cell's output. The old net's driver is not used, because repair may have moved an
# inverter pair across it.
proc eco_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name instance pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    old {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "ECO: net $name of $instance/$pin is not in the database"
      }
      return $net
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [eco_loads $net]
      if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] ne "NULL"
          && [[[[lindex $loads 0] getInst] getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}} {
        return [[[[lindex $loads 0] getInst] findITerm X] getNet]
      }
      return $net
    }
    constant {
      set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set pin [expr {$name ? "L_HI" : "L_LO"}]
      set tie_name "eco1_tie_[incr ::eco_ties]"
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $tie_name]
      set net [odb::dbNet_create $block ${tie_name}_net]
      [$tie findITerm $pin] connect $net
      lappend ::eco_added $tie_name
      return $net
    }
  }
  error "ECO: unknown reference $reference"
}

proc eco_add_cell {name master terms} {
  set block [ord::get_db_block]
  if {[string match sg13g2_dfrbpq_* $master]} {
    set master [string map {sg13g2_dfrbpq_ sg13g2_sdfrbpq_} $master]
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lappend ::eco_added $name
  foreach {pin reference} $terms {
    if {[lindex $reference 0] eq "clock"} {
      dict set ::eco_clocks $name [lindex $reference 1]
      continue
    }
    set net [eco_net $reference]
    [$inst findITerm $pin] connect $net
    eco_touch $net
  }
}

proc eco_connect {name pin reference} {
  set inst [[ord::get_db_block] findInst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  set net [eco_net $reference]
  $iterm connect $net
  eco_touch $net
  eco_touch $old
  eco_sweep $old
}

proc eco_register {name} {
  lappend ::eco_registers $name
}

# Gates whose outputs reach no load any more, back through their inputs
proc eco_sweep {net} {
  set work [list $net]
  while {[llength $work] > 0} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {$net eq "NULL" || [$net isSpecial] || [llength [eco_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst findITerm GCLK] ne "NULL"
        || [$inst getName] in $::eco_added} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && $input ne $net && ![$input isSpecial]} {
        lappend inputs $input
      }
    }
    lappend ::eco_removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    dict unset ::eco_touched [$net getName]
    odb::dbNet_destroy $net
    foreach input $inputs {
      eco_touch $input
      lappend work $input
    }
  }
}

source $::env(ECO_COMMANDS)
utl::info ECO 1 "Patch: [llength $::eco_added] cells added, [llength $::eco_removed] swept."

# PLACEMENT
# Each new cell starts at the mean of the cells it connects to, twice over so that a chain
# of new cells follows its ends, and is legalized with every other cell locked.
set new_insts {}
foreach name $::eco_added {
  lappend new_insts [$block findInst $name]
}
for {set round 0} {$round < 3} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[$neighbour getName] in $::eco_added && ($round == 0 || ![$neighbour isPlaced])} {
          continue
        }
        lassign [$neighbour getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach name $::eco_registers {
  set inst [$block findInst $name]
  if {![$inst isPlaced]} {
    error "ECO: register $name has no place"
  }
}

eco_lock_start $block $::eco_added
detailed_placement
eco_unlock_start $block

# CLOCKS OF THE NEW REGISTERS
# Each new register joins the nearest leaf of its clock with room under the fanout limit of
# eight. A leaf already full would need a new tree buffer, which this stage does not make.
set leaf_limit 8
dict for {name root} $::eco_clocks {
  set inst [$block findInst $name]
  lassign [eco_centre $inst] x y
  set best ""
  set best_distance 1e18
  foreach net [$block getNets] {
    set net_name [$net getName]
    if {![string match "clknet_leaf_*_$root" $net_name] && $net_name ne $root} {
      continue
    }
    set loads [llength [eco_loads $net]]
    set driver [eco_driver $net]
    if {$driver eq "NULL" || $loads >= $leaf_limit} {
      continue
    }
    lassign [eco_centre [$driver getInst]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no leaf of $root has room for $name"
  }
  [$inst findITerm CLK] connect $best
  eco_touch $best
  utl::info ECO 2 "Clock: $name on [$best getName], [llength [eco_loads $best]] sinks, [format %.1f [expr {$best_distance / double($dbu)}]] um from its buffer."
}

# SCAN LINKS OF THE NEW REGISTERS
# A new register goes into its group's chain after the nearest scan flop on the same clock
# root. It takes that flop's scan enable and its link to the next element, so the link
# keeps its hold buffers after the new register.
set chains [eco_read_chains $::env(ECO_START_CHAINS)]
foreach name $::eco_registers {
  set inst [$block findInst $name]
  set root [dict get $::eco_clocks $name]
  lassign [eco_centre $inst] x y
  set best ""
  set best_distance 1e18
  dict for {chain entry} $chains {
    foreach element [dict get $entry elements] {
      lassign $element kind element_name
      if {$kind ne "flop"} {
        continue
      }
      set flop [$block findInst $element_name]
      set clock [[$flop findITerm CLK] getNet]
      if {$clock eq "NULL" || ![string match "clknet_leaf_*_$root" [$clock getName]]} {
        continue
      }
      lassign [eco_centre $flop] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance < $best_distance} {
        set best $element_name
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no scan flop on clock $root for $name"
  }
  set chains [eco_insert_link $block $chains $best $name]
  utl::info ECO 3 "Scan: $name after $best, [format %.1f [expr {$best_distance / double($dbu)}]] um apart."
}
eco_write_chains $chains $work/chains.txt

# SPARE CELLS
if {[file exists $::env(ECO_SCRIPTS)/spare_cells.tcl]} {
  source $::env(ECO_SCRIPTS)/spare_cells.tcl
}

global_connect
check_placement -verbose

# FILLERS
set lost [eco_restore_fillers $block $fillers eco1_FILLER_]

# CHANGED START CELLS
set channel [open $work/added.txt w]
foreach name $::eco_added {
  puts $channel $name
}
close $channel
set channel [open $work/removed.txt w]
foreach item [concat $::eco_removed $lost] {
  puts $channel $item
}
close $channel
write_db $work/1_patch.odb

# ROUTING
foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info ECO 5 "Routing: [dict size $::eco_touched] nets touched."
global_route -end_incremental
detailed_route -output_drc $work/patch_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -droute_end_iter 64 -verbose 1
write_db $work/2_route.odb
