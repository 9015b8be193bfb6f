# Metal-only patch of release 1.1's routed database: spare cells are reconnected to the
# terms of the patch file, the new registers join a clock leaf and the reset tree, and the
# touched nets are routed again. No cell is added, removed or moved, fillers included.
source $::env(ECO_SCRIPTS)/eco_common.tcl

set work $::env(ECO2_WORK)
read_db $::env(ECO2_START_ODB)
set block [ord::get_db_block]

set cells_before [llength [$block getInsts]]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

source $::env(FLOW_SCRIPTS)/route.tcl
source $::env(FLOW_SCRIPTS)/fastroute.tcl
global_route -start_incremental

# CONNECTIONS
set ::eco2_touched [dict create]
set ::eco2_used {}
set ::eco2_clock_changes {}
set ::eco2_registers {}

proc eco2_touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::eco2_touched [$net getName] 1
  }
}

proc eco2_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name
  set net [$block findNet $name]
  if {$kind eq "new" && $net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  if {$net eq "NULL"} {
    error "ECO: net $name is not in the database"
  }
  return $net
}

proc eco2_reconnect {inst pin reference} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set net [eco2_net $reference]
  if {$old eq $net} {
    return
  }
  # The spares' tie nets are held dont_touch, which also bars a connection change
  set held {}
  foreach changed [list $old $net] {
    if {$changed ne "NULL" && [$changed isDoNotTouch]} {
      $changed setDoNotTouch 0
      lappend held $changed
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    eco2_touch $old
  }
  $iterm connect $net
  eco2_touch $net
  foreach changed $held {
    $changed setDoNotTouch 1
  }
}

# A spare cell takes its terms; pins that the patch does not name stay on the cluster's tie
proc eco2_use {name terms} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    error "ECO: $name is no spare cell"
  }
  $inst setDoNotTouch 0
  foreach {pin reference} $terms {
    eco2_reconnect $inst $pin $reference
  }
  lappend ::eco2_used $name
}

# A release register's D pin takes the output of the added terms
proc eco2_join {name pin reference} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: register $name is not in the database"
  }
  eco2_reconnect $inst $pin $reference
}

proc eco2_clock {name leaf} {
  set net [[ord::get_db_block] findNet $leaf]
  lappend ::eco2_clock_changes [list $name $leaf [llength [eco_loads $net]]]
}

proc eco2_register {spare register} {
  lappend ::eco2_registers [list $spare $register]
}

source $::env(ECO2_COMMANDS)
utl::info ECO 21 "Patch: [llength $::eco2_used] spare cells used, [dict size $::eco2_touched] nets touched."

# Nothing placed may have changed
if {[llength [$block getInsts]] != $cells_before} {
  error "ECO: the cell count changed"
}
foreach inst [$block getInsts] {
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$place ne [dict get $places_before [$inst getName]]} {
    error "ECO: [$inst getName] changed its master or place"
  }
}

# CLOCK TREE CHANGES
# The sinks that join a leaf; no tree cell is added or moved
set channel [open $work/clock_changes.txt w]
foreach change $::eco2_clock_changes {
  lassign $change name leaf sinks
  puts $channel "sink $name $leaf $sinks"
}
close $channel
set channel [open $work/registers.txt w]
foreach register $::eco2_registers {
  puts $channel [join $register]
}
close $channel
set channel [open $work/used.txt w]
foreach name $::eco2_used {
  puts $channel $name
}
close $channel
write_db $work/1_patch.odb

# ROUTING
foreach name [dict keys $::eco2_touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $work/patch_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -droute_end_iter 64 -verbose 1
write_db $work/2_route.odb
write_def $work/2_route.def
