# Steps shared by the ECO stages of both levels

# Master, place and orientation of every cell but fill
proc eco_cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Legalization that moves only new and resized cells
proc eco_legalize {block before} {
  set statuses [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set statuses $name [$inst getPlacementStatus]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    } elseif {![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
    } else {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
}

# Signal nets of every cell that was added, resized or moved
proc eco_touched_nets {block before} {
  set after [eco_cell_state $block]
  set touched [dict create]
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  set removed 0
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  utl::report "ECO: [expr {[dict size $after] - [dict size $before] + $removed}] cells added, $removed removed"
  return $touched
}

# The touched nets routed again, globally and in detail, then fill
proc eco_reroute {touched congestion_report drc_report log_file} {
  utl::report "ECO: [dict size $touched] nets to reroute"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $congestion_report
  eco_detailed_route $drc_report $log_file
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

source [file join [file dirname [info script]] eco_route.tcl]
