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

# Signal nets whose stored route is cut on one of the net's own pins
#
# The detailed router writes a wire that it clipped at a worker's edge as two
# paths, one of them ending with zero extension exactly on the gcell line. Read
# back by a later detailed route, that end is a truncated wire end. When a
# worker of the later route has that gcell line as its edge, it takes the end
# for the pin's connection point, looks for the pin's access points inside
# its own route box, finds none when they all lie across the line, and stops
# with DRT-1231 (T13's second top ECO pass: slice_soft_q[110]/D, cut at
# x = 168.720 um, 21 nm short of its access point; the tile's ECO:
# valid_q[9]/SI, cut at x = 53.010 um). A worker without markers near it
# skips the check, so the same cut can pass one route and stop the next.
# Such a net's wires are destroyed before the route, so that it is routed
# again on its guides, as the retry after DRT-1231 does, without the retry's
# second full detailed route. On T13's top databases the search names only
# the net that stopped the route, and on the tile's routed base the pin that
# stopped the tile's ECO and three more on the same kind of edge.
proc eco_pin_break_nets {block} {
  set grid [$block getGCellGrid]
  set grid_x [dict create]
  set grid_y [dict create]
  foreach x [$grid getGridX] { dict set grid_x $x 1 }
  foreach y [$grid getGridY] { dict set grid_y $y 1 }
  set nets [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    # Zero-extension path ends on a gcell line, at either end of a path
    set ends {}
    set layer ""
    set previous ""
    set first_cut ""
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT} {
        set layer [[$decoder getLayer] getName]
        set previous ""
        set first_cut ""
      } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        if {$op == $::odb::dbWireDecoder_POINT_EXT} {
          lassign [$decoder getPoint_ext] x y ext
        } else {
          lassign [$decoder getPoint] x y
          set ext ""
        }
        if {$previous eq ""} {
          set first_cut [expr {$ext eq "0" ? [list $x $y] : ""}]
        } else {
          lassign $previous px py
          foreach {cx cy} [concat $first_cut [expr {$ext eq "0" ? [list $x $y] : ""}]] {
            if {($py == $y && [dict exists $grid_x $cx]) || ($px == $x && [dict exists $grid_y $cy])} {
              lappend ends [list $layer $cx $cy]
            }
          }
          set first_cut ""
        }
        set previous [list $x $y]
      } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
        set layer [[$decoder getLayer] getName]
        set first_cut ""
      }
    }
    if {![llength $ends]} {
      continue
    }
    # Such an end on a pin shape of the net, on the same layer
    foreach end $ends {
      lassign $end end_layer x y
      foreach iterm [$net getITerms] {
        if {[eco_pin_shape_at $iterm $end_layer $x $y]} {
          dict set nets [$net getName] $net
          utl::report [format "ECO: %s is cut on %s/%s at (%.3f, %.3f) um on %s; its wires are routed again" \
            [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] $end_layer]
          break
        }
      }
    }
  }
  return $nets
}

# Whether a pin shape of an instance's terminal on a layer holds a point
proc eco_pin_shape_at {iterm layer_name x y} {
  set box [$iterm getBBox]
  if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
    return 0
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] origin_x origin_y
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $layer_name} {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      if {$orient ni {R0 MX MY R180}} {
        return 1
      }
      if {$x >= $origin_x + $x0 && $x <= $origin_x + $x1 && $y >= $origin_y + $y0 && $y <= $origin_y + $y1} {
        return 1
      }
    }
  }
  return 0
}
