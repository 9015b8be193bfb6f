# Timing ECO of the patched and routed database, by buffers and in-place sizing alone. Each
# sign-off mode is timed on this route's extraction, scaled as sign-off scales it, and
# repaired where its slack falls below the release's worst. Start cells stay locked.
source $::env(ECO_SCRIPTS)/eco_common.tcl

set work $::env(ECO_WORK)
define_corners slow fast
foreach corner {slow fast} variable {SLOW_LIB_FILES FAST_LIB_FILES} {
  foreach library $::env($variable) {
    read_liberty -corner $corner $library
  }
}
read_db $work/2_route.odb
set block [ord::get_db_block]

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $work/3_nominal.spef
write_spef $nominal
set channel [open $nominal]
set spef [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
  set scaled $spef
  regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled
  set channel [open $work/3_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
  read_spef -corner $corner $work/3_$corner.spef
}
unset spef scaled

# MODES
proc read_mode {mode} {
  catch {unset_case_analysis [get_ports {scan_mode scan_en}]}
  unset_path_exceptions -from [all_inputs]
  set lockups [get_cells -quiet scan_lockup_*]
  if {[llength $lockups] > 0} {
    unset_path_exceptions -from $lockups
    unset_path_exceptions -to $lockups
  }
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(VTT_SDC)
  set_propagated_clock [all_clocks]
}

proc report_modes {label} {
  foreach mode {func shift capture} {
    read_mode $mode
    foreach corner {slow fast} {
      puts "$label $mode $corner"
      report_checks -path_delay max -corner $corner -group_path_count 1 -format slack_only -digits 3
      report_checks -path_delay min -corner $corner -group_path_count 1 -format slack_only -digits 3
    }
  }
}

report_modes before

# REPAIRS
# Only the patch's paths are repaired: every release cell is held, and so is every net
# that no patch cell touches, so the repair sizes the patch's cells and buffers the nets
# around them. The margins sit at the release's worst slack of each mode as sign-off read
# it (func 0.564, shift 1.317 and capture 18.414 ns), so that no patched path ends below
# the release's worst.
set setup_margin {func 0.57 shift 1.32 capture 18.42}
set hold_margin 0.12
set channel [open $work/added.txt]
set patch_cells [split [string trim [read $channel]] \n]
close $channel
set patch [dict create]
foreach name $patch_cells {
  dict set patch $name 1
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $patch [$inst getName]] && ![$inst isDoNotTouch] && ![[$inst getMaster] isFiller]} {
    $inst setDoNotTouch 1
    lappend held [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set near_patch 0
  foreach iterm [$net getITerms] {
    if {[dict exists $patch [[$iterm getInst] getName]]} {
      set near_patch 1
      break
    }
  }
  if {!$near_patch} {
    $net setDoNotTouch 1
    lappend held_nets [$net getName]
  }
}
set fillers [eco_take_fillers $block]
global_route -start_incremental

# The patch's cuts add loads to old nets, and a few then pass the fanout limit of eight
read_mode func
repair_design

foreach mode {func capture shift} {
  read_mode $mode
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap
}
foreach mode {func capture shift} {
  read_mode $mode
  repair_timing -setup -setup_margin [dict get $setup_margin $mode] -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_vt_swap
}
foreach mode {func capture shift} {
  read_mode $mode
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap
}
unset ::env(SIGNOFF_MODE)
foreach name $held {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: the repair removed the held cell $name"
  }
  $inst setDoNotTouch 0
}
foreach name $held_nets {
  [$block findNet $name] setDoNotTouch 0
}
report_modes after

# PLACEMENT OF THE REPAIRS
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $name
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized [list $name [dict get $masters $name] [[$inst getMaster] getName]]
  }
}
eco_lock_start $block [concat $added [lmap item $resized {lindex $item 0}]]
detailed_placement
eco_unlock_start $block
check_placement -verbose
set lost [eco_restore_fillers $block $fillers eco1_timing_FILLER_]
utl::info ECO 21 "Timing ECO: [llength $added] cells added, [llength $resized] resized."

set channel [open $work/timing_changed.txt w]
foreach item $resized {
  puts $channel "resized $item"
}
foreach item $lost {
  puts $channel "filler $item"
}
close $channel

# ROUTING OF THE TOUCHED NETS
set touched [dict create]
foreach name [concat $added [lmap item $resized {lindex $item 0}]] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info ECO 22 "Timing ECO: [dict size $touched] nets touched."
global_route -end_incremental
detailed_route -output_drc $work/timing_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -droute_end_iter 64 -verbose 1
write_db $work/3_timing.odb
