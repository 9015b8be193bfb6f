# Procedures that several ECO stages share

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every cell but the named ones is locked for a legalization, and gets its status back after
proc eco_lock_start {block names} {
  set ::eco_status [dict create]
  set keep [dict create]
  foreach name $names {
    dict set keep $name 1
  }
  foreach inst [$block getInsts] {
    if {[dict exists $keep [$inst getName]]} {
      continue
    }
    dict set ::eco_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

proc eco_unlock_start {block} {
  dict for {name status} $::eco_status {
    [$block findInst $name] setPlacementStatus $status
  }
}

# CHAIN FILE
# The hand-off chain file as a dict: chain index to its header fields and elements
proc eco_read_chains {path} {
  set chains [dict create]
  set ::eco_chain_comments {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} {
      lappend ::eco_chain_comments $line
    } elseif {[lindex $line 0] eq "chain"} {
      set index [lindex $line 1]
      dict set chains $index header [lrange $line 2 end]
      dict set chains $index elements {}
    } elseif {[lindex $line 0] eq "flop"} {
      dict with chains $index {
        lappend elements [list flop [lindex $line 2] [lindex $line 1]]
      }
    } elseif {[lindex $line 0] eq "lockup"} {
      dict with chains $index {
        lappend elements [list lockup [lindex $line 1]]
      }
    }
  }
  close $channel
  return $chains
}

proc eco_write_chains {chains path} {
  set channel [open $path w]
  foreach line $::eco_chain_comments {
    puts $channel $line
  }
  dict for {index chain} $chains {
    set header [dict get $chain header]
    set flops 0
    set lockups 0
    foreach element [dict get $chain elements] {
      if {[lindex $element 0] eq "flop"} {
        incr flops
      } else {
        incr lockups
      }
    }
    dict set header length $flops
    dict set header lockups $lockups
    puts $channel "chain $index $header"
    foreach element [dict get $chain elements] {
      lassign $element kind name domain
      if {$kind eq "flop"} {
        puts $channel "  flop $domain $name"
      } else {
        puts $channel "  lockup $name"
      }
    }
  }
  close $channel
}

# The scan input pin of a chain element
proc eco_scan_input {inst} {
  set scan [$inst findITerm SCD]
  if {$scan ne "NULL"} {
    return $scan
  }
  return [$inst findITerm D]
}

# Puts a new scan flop after a chain's flop. The link from that flop to the next element,
# with the buffers on it, leaves from the new flop instead.
proc eco_insert_link {block chains previous name} {
  set inst [$block findInst $name]
  dict for {index chain} $chains {
    set elements [dict get $chain elements]
    set position [lsearch -exact -index 1 $elements $previous]
    if {$position < 0} {
      continue
    }
    if {$position == [llength $elements] - 1} {
      error "ECO: $previous ends chain $index"
    }
    set previous_inst [$block findInst $previous]
    set output [[$previous_inst findITerm Q] getNet]
    set next [lindex $elements [expr {$position + 1}]]
    set link [eco_scan_input [$block findInst [lindex $next 1]]]
    while {[$link getNet] ne $output} {
      set driver [eco_driver [$link getNet]]
      if {$driver eq "NULL"} {
        error "ECO: the link into [lindex $next 1] does not come from $previous"
      }
      set buffer [$driver getInst]
      set inputs {}
      foreach iterm [$buffer getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![[$iterm getNet] isSpecial]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        error "ECO: the link into [lindex $next 1] passes [$buffer getName], which is no buffer"
      }
      set link [lindex $inputs 0]
    }
    set new_output [[$inst findITerm Q] getNet]
    $link disconnect
    $link connect $new_output
    [$inst findITerm SCD] connect $output
    [$inst findITerm SCE] connect [[$previous_inst findITerm SCE] getNet]
    eco_touch $output
    eco_touch $new_output
    eco_touch [[$previous_inst findITerm SCE] getNet]
    set domain [lindex [lindex $elements $position] 2]
    dict set chains $index elements [linsert $elements [expr {$position + 1}] [list flop $name $domain]]
    return $chains
  }
  error "ECO: $previous is in no chain"
}

# FILLERS
# The fillers are taken out before a legalization and put back wherever the cells that it
# placed left their sites free. Cells that were there before, fillers aside, never overlap them.
proc eco_take_fillers {block} {
  set fillers {}
  set ::eco_before [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    } else {
      dict set ::eco_before [$inst getName] 1
    }
  }
  remove_fillers
  return $fillers
}

proc eco_restore_fillers {block fillers prefix} {
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $::eco_before [$inst getName]] || [[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set lost {}
  foreach filler $fillers {
    lassign $filler name master x y orient
    set cell [[ord::get_db] findMaster $master]
    set x1 [expr {$x + [$cell getWidth]}]
    set free 1
    if {[dict exists $boxes $y]} {
      foreach box [dict get $boxes $y] {
        lassign $box box_x0 box_x1
        if {$box_x0 < $x1 && $x < $box_x1} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block $cell $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    } else {
      lappend lost [list $name $master]
    }
  }
  filler_placement -prefix $prefix $::env(FILL_CELLS)
  global_connect
  utl::info ECO 4 "Fillers: [expr {[llength $fillers] - [llength $lost]}] of [llength $fillers] restored, [llength $lost] gave way."
  return $lost
}
