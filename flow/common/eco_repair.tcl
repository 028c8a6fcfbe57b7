# Timing repair on a routed database, as an ECO stage
#
# Reads the routed, filled database of ECO_SOURCE with its extracted
# parasitics, repairs setup and hold there, and reroutes only the nets whose
# pins were added, resized or moved. The result is written as the 6_1_fill
# stage of this variant, so that the flow's final report and GDS merge
# follow unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
set source_dir $::env(ECO_SOURCE)
load_design [file join $source_dir 6_final.odb] [file join $source_dir 6_final.sdc]

# The stage scripts set the dont-use list in each session, and the database
# does not keep it. Without it, T12's ECO buffered 83 um window nets with
# HB1xp67 and fixed hold with HB4xp67.
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# Extracted parasitics at every corner
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) $source_dir 6_final.spef]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set block [ord::get_db_block]

# Places and masters before the repair
source [file join [file dirname [info script]] eco_steps.tcl]
set before [eco_cell_state $block]

# Repair
# Fill comes out first, so that new and resized cells find room. Unchanged
# cells are locked around the legalizer, so that only new and resized cells
# move.
remove_fillers
global_route -start_incremental

# The slice registers (placed FIRM by the slice script) keep their sites.
# One that the repair sizes up stays at its origin if the larger cell does
# not reach the next slice register in its row, and is sized back otherwise.
set slice_registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    dict set slice_registers [$inst getName] [$inst getMaster]
  }
}
utl::report "ECO: [dict size $slice_registers] slice registers keep their sites"
repair_timing_helper -setup -setup_margin 15 -sequence "vt_swap,sizeup,swap" -skip_buffer_removal
repair_timing_helper -hold

proc overlaps {first second} {
  return [expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
                [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}]
}
set kept 0
set reverted 0
set neighbours [dict create]
dict for {name master} $slice_registers {
  set inst [$block findInst $name]
  if {[$inst getMaster] eq $master} {
    continue
  }
  set box [$inst getBBox]
  set blocked 0
  set near {}
  foreach other [$block getInsts] {
    if {$other eq $inst || ![overlaps $box [$other getBBox]]} {
      continue
    }
    if {[dict exists $slice_registers [$other getName]]} {
      set blocked 1
    } else {
      lappend near $other
    }
  }
  if {$blocked} {
    $inst swapMaster $master
    incr reverted
  } else {
    foreach other $near {
      dict set neighbours [$other getName] 1
    }
    incr kept
  }
}
utl::report "ECO: $kept slice registers sized up in place, $reverted sized back"

# Legalization moves only new and resized cells, and the cells that a
# slice register sized up in place now overlaps.
set statuses [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set statuses $name [$inst getPlacementStatus]
  if {[dict exists $slice_registers $name]} {
    $inst setPlacementStatus LOCKED
  } elseif {[dict exists $neighbours $name]} {
    $inst setPlacementStatus PLACED
  } elseif {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  $inst setPlacementStatus [dict get $statuses [$inst getName]]
}
check_placement -verbose

# Nets to reroute, and nets whose stored route is cut on their own pin,
# routed again, then fill
eco_reroute [dict merge [eco_touched_nets $block $before] [eco_pin_break_nets $block]] $::env(REPORTS_DIR)/congestion_eco.rpt \
  $::env(REPORTS_DIR)/eco_route_drc.rpt [file join $::env(LOG_DIR) 6_eco.log]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
