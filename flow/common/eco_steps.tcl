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

# A net named in a router report, which keeps the database's escapes
proc eco_find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# Signal nets that a route report names
proc eco_marker_nets {block report} {
  set nets [dict create]
  if {![file exists $report]} {
    return $nets
  }
  set handle [open $report r]
  foreach line [split [read $handle] "\n"] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [eco_find_net $block $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $handle
  return $nets
}

# Cells moved clear of a supply via that a router marker names
# The router reaches some pins only under a rail's via stack to the straps
# above, where the via's landing keeps too little space to the stack (T12:
# an SDFHx1's SE pin on M2 under an M7 strap's stack, 14 nm on M3). The
# cell is shifted along its row past the supply's shapes on the marker's
# layer, and legalization and the reroute of its nets follow.
proc eco_clear_supply_markers {block report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report r]
  set text [read $handle]
  close $handle
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach {- sources x0 y0 x1 y1 layer_name} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set supply ""
    set signal ""
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [eco_find_net $block $name]
      if {$net eq "NULL"} {
        continue
      }
      if {[$net getSigType] in {POWER GROUND}} {
        set supply $net
      } else {
        set signal $net
      }
    }
    if {$supply eq "" || $signal eq ""} {
      continue
    }
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1

    # Supply shapes on the marker's layer beside it
    set low ""
    set high ""
    foreach swire [$supply getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          lassign [$box getViaXY] via_x via_y
          set shapes [lmap shape [$via getBoxes] {
            list [[$shape getTechLayer] getName] [expr {[$shape xMin] + $via_x}] [expr {[$shape yMin] + $via_y}] \
              [expr {[$shape xMax] + $via_x}] [expr {[$shape yMax] + $via_y}]
          }]
        } else {
          set shapes [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
        foreach shape $shapes {
          lassign $shape layer sx0 sy0 sx1 sy1
          if {$layer ne $layer_name || $sy1 < $y0 - 50 || $sy0 > $y1 + 50 || $sx1 < $x0 - 1000 || $sx0 > $x1 + 1000} {
            continue
          }
          set low [expr {$low eq "" ? $sx0 : min($low, $sx0)}]
          set high [expr {$high eq "" ? $sx1 : max($high, $sx1)}]
        }
      }
    }
    if {$low eq ""} {
      utl::warn FLW 9817 "ECO: no [$supply getName] shape on $layer_name beside the marker at [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]"
      continue
    }

    # The signal net's cell under the marker
    foreach iterm [$signal getITerms] {
      set inst [$iterm getInst]
      set bbox [$inst getBBox]
      if {[$bbox xMin] > $x1 || [$bbox xMax] < $x0 || [$bbox yMin] > $y1 + 20 || [$bbox yMax] < $y0 - 20} {
        continue
      }
      set site [[[$inst getMaster] getSite] getWidth]
      set right [expr {int(ceil(($high + 50 - $x0) / double($site))) * $site}]
      set left [expr {int(ceil(($x1 - $low + 50) / double($site))) * $site}]
      set shift [expr {$right <= $left ? $right : -$left}]
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $shift}] $y
      $inst setPlacementStatus PLACED
      utl::report [format "ECO: %s moved %+.3f um, clear of %s on %s (%.3f to %.3f um)" [$inst getName] \
        [expr {$shift / double($dbu)}] [$supply getName] $layer_name [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
      incr moved
    }
  }
  return $moved
}
