# Floorplan and scan checks of a placed level against the targets in the
# plan (Floorplan, and Clocks, modes and scan)
# Usage: openroad -exit -no_init scripts/check_floorplan.tcl
#   with NLC_LEVEL (nlc_tile or nlc_top), NLC_DB (a placed .odb) and
#   NLC_MAX_LAYER (the flow's MAX_ROUTING_LAYER) in the environment.

set level $::env(NLC_LEVEL)
read_db $::env(NLC_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] verdict.tcl]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Signal ports and the edge each one sits on
proc port_edges {} {
  global block
  set die [$block getDieArea]
  set edges {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box xMax] == [$die xMax]} {
      set edge east
    } elseif {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
    } else {
      set edge inside
    }
    dict lappend edges $edge [$bterm getName]
  }
  return $edges
}

# Scan chains: from each scan_in, through buffers and scan flops, to scan_out
# (at the top through the scan_out gate).
# Repair may put buffers between a flop and the next scan input, and each hop
# therefore searches through buffers and inverters. Only scan paths reach an
# SI pin.
proc next_hop {net index} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        return [list port {}]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match "SDFH*" [$master getName]] && $pin eq "SI"} {
        return [list flop $inst]
      }
      if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> tile_chain]} {
        return [list tile [[$inst findITerm "scan_out\[$tile_chain\]"] getNet]]
      }
      if {[regexp {^(BUF|INV|HB)} [$master getName]] && [$iterm isInputSignal]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
      # the top's ANDs with scan_en, behind scan_in and ahead of scan_out
      if {[string match "scan_*_gate*" [$inst getName]] && $pin eq "A"} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return [list none {}]
}

proc trace_chain {index} {
  global block
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    return [list -1 "no port scan_in\[$index\]"]
  }
  set net [$bterm getNet]
  set flops {}
  set visited {}
  while {1} {
    lassign [next_hop $net $index] kind item
    switch $kind {
      port {
        return [list [llength $flops] $flops]
      }
      flop {
        if {[dict exists $visited [$item getName]]} {
          return [list -1 "chain $index loops at [$item getName]"]
        }
        dict set visited [$item getName] 1
        lappend flops [$item getName]
        set net [[$item findITerm QN] getNet]
      }
      tile {
        set net $item
      }
      default {
        return [list -1 "chain $index ends at net [$net getName] after [llength $flops] flops"]
      }
    }
  }
}

# Tiles whose spans overlap along x (columns) or y (rows), west to east or
# south to north
proc tile_lines {tiles axis} {
  set spans {}
  foreach tile $tiles {
    set box [$tile getBBox]
    if {$axis eq "x"} {
      lappend spans [list [$box xMin] [$box xMax] $tile]
    } else {
      lappend spans [list [$box yMin] [$box yMax] $tile]
    }
  }
  set lines {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high tile
    if {[llength $lines] && $low < $reach} {
      lset lines end [concat [lindex $lines end] [list $tile]]
      set reach [expr {max($reach, $high)}]
    } else {
      lappend lines [list $tile]
      set reach $high
    }
  }
  return $lines
}

proc most_common {values} {
  set counts {}
  foreach value $values {
    dict incr counts $value
  }
  set best {}
  set most 0
  dict for {value count} $counts {
    if {$count > $most} {
      set best $value
      set most $count
    }
  }
  return $best
}

# Utilization and outline
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

if {$level eq "nlc_tile"} {
  set ratio [expr {$core_width / $core_height}]
  verdict aspect [expr {abs($ratio - 2.0) <= 0.02}] [format "core %.2f x %.2f um, %.3f:1 (2:1 planned)" $core_width $core_height $ratio]

  # starting utilization from the synthesized area that sized the core
  set synthesized [expr {double($::env(NLC_SYNTH_AREA))}]
  set start [expr {100.0 * $synthesized / $core_area}]
  verdict start_utilization [expr {$start >= 55.0 && $start <= 59.0}] [format "%.1f%% of the core from the synthesized area (58%% planned)" $start]
  set placed [expr {100.0 * $cell_area / $core_area}]
  verdict placed_utilization [expr {$placed <= 75.0}] [format "%.1f%% of the core after placement (75%% at most)" $placed]

  set edges [port_edges]
  set off {}
  dict for {edge names} $edges {
    if {$edge ne "east"} {
      lappend off {*}$names
    }
  }
  verdict pin_side [expr {![llength $off]}] "[llength [dict get $edges east]] pins on the east edge, [llength $off] elsewhere [lrange $off 0 4]"

  # one band of rows per cluster slice, all in the west half
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set slices 0
  set east {}
  foreach region [$block getRegions] {
    if {![string match "slice*" [$region getName]]} {
      continue
    }
    incr slices
    foreach box [$region getBoundaries] {
      if {[$box xMax] > $middle} {
        lappend east [$region getName]
      }
    }
  }
  verdict slice_regions [expr {$slices == 4 && ![llength $east]}] "$slices slice regions, [llength $east] reaching the east half (four in the west half planned)"

  set chain_count 2
} else {
  # Die
  set die [$block getDieArea]
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  set ratio [expr {$die_width / $die_height}]
  verdict aspect [expr {$ratio >= 2.2 && $ratio <= 2.8}] [format "die %.1f x %.1f um, %.2f:1 (about 2.5:1 planned, 2.2 to 2.8 accepted)" $die_width $die_height $ratio]
  set die_area [expr {$die_width * $die_height}]
  verdict die_area [expr {$die_area <= 187400.0}] [format "%.0f um2 (187400 um2 at most)" $die_area]

  # Tiles
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend tiles $inst
    }
  }
  set indices {}
  set unnamed {}
  foreach tile $tiles {
    if {[regexp {^u_tile_(\d+)$} [$tile getName] -> index]} {
      set tile_index($tile) $index
      lappend indices $index
    } else {
      lappend unnamed [$tile getName]
    }
  }
  set planned {}
  for {set index 0} {$index < 16} {incr index} {
    lappend planned $index
  }
  verdict tile_count [expr {[lsort -integer $indices] eq $planned && ![llength $unnamed]}] \
    "[llength $tiles] tiles of master type BLOCK, [llength [lsort -unique $indices]] of u_tile_0 to u_tile_15 (16 planned) [lrange $unnamed 0 4]"

  # Pin edge of each tile, the one edge that all its signal pins touch
  foreach tile $tiles {
    set box [$tile getBBox]
    set edges {}
    foreach iterm [$tile getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![llength [[$iterm getMTerm] getMPins]]} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin xMax] == [$box xMax]} {
        lappend edges east
      } elseif {[$pin xMin] == [$box xMin]} {
        lappend edges west
      } elseif {[$pin yMin] == [$box yMin]} {
        lappend edges south
      } elseif {[$pin yMax] == [$box yMax]} {
        lappend edges north
      } else {
        lappend edges inside
      }
    }
    set edges [lsort -unique $edges]
    switch [llength $edges] {
      0 { set pin_edge($tile) none }
      1 { set pin_edge($tile) $edges }
      default { set pin_edge($tile) [join $edges +] }
    }
  }

  # Bands: the gaps between neighbouring columns whose pin edges face each other
  set columns [tile_lines $tiles x]
  set rows [tile_lines $tiles y]
  set column_sides {}
  foreach column $columns {
    lappend column_sides [most_common [lmap tile $column {set pin_edge($tile)}]]
  }
  set bands {}
  for {set west 0} {$west < [llength $columns] - 1} {incr west} {
    set east [expr {$west + 1}]
    if {[lindex $column_sides $west] eq "east" && [lindex $column_sides $east] eq "west"} {
      set x0 [most_common [lmap tile [lindex $columns $west] {[$tile getBBox] xMax}]]
      set x1 [most_common [lmap tile [lindex $columns $east] {[$tile getBBox] xMin}]]
      lappend bands [list $x0 $x1]
    }
  }
  set off {}
  foreach tile $tiles {
    set box [$tile getBBox]
    switch $pin_edge($tile) {
      east { set edge [$box xMax]; set band_side 0 }
      west { set edge [$box xMin]; set band_side 1 }
      default {
        lappend off "[$tile getName] pins $pin_edge($tile)"
        continue
      }
    }
    set nearest {}
    foreach band $bands {
      set distance [expr {abs($edge - [lindex $band $band_side])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq ""} {
      lappend off "[$tile getName] no band"
    } elseif {$nearest != 0} {
      lappend off [format "%s %s pin edge %.3f um from its band" [$tile getName] $pin_edge($tile) [um $nearest]]
    }
  }
  set spans [join [lmap band $bands {format "%.2f to %.2f" [um [lindex $band 0]] [um [lindex $band 1]]}] ", "]
  verdict bands [expr {[llength $bands] == 2 && [llength $columns] == 4 && ![llength $off]}] \
    "[llength $bands] bands (2 planned) between [llength $columns] tile columns, x $spans um, every pin edge on a band; off: [join $off {, }]"

  # Tile 2 l + p serves lane l and polarization p, in row l % 4 and column
  # 2 (l / 4) + p. Tiles of a column share one x, tiles of a row one y.
  set off {}
  foreach tile $tiles {
    set position($tile) [list {} {}]
  }
  foreach lines [list $columns $rows] axis {0 1} low {xMin yMin} {
    for {set line 0} {$line < [llength $lines]} {incr line} {
      set start [most_common [lmap tile [lindex $lines $line] {[$tile getBBox] $low}]]
      foreach tile [lindex $lines $line] {
        lset position($tile) $axis $line
        set shift [expr {[[$tile getBBox] $low] - $start}]
        if {$shift != 0} {
          lappend off [format "%s %.3f um off its %s" [$tile getName] [um $shift] [expr {$axis ? "row" : "column"}]]
        }
      }
    }
  }
  foreach tile $tiles {
    if {![info exists tile_index($tile)]} {
      continue
    }
    set index $tile_index($tile)
    set lane [expr {$index / 2}]
    set want [list [expr {2 * ($lane / 4) + $index % 2}] [expr {$lane % 4}]]
    if {$position($tile) ne $want} {
      lappend off "[$tile getName] in column [lindex $position($tile) 0] row [lindex $position($tile) 1], planned [lindex $want 0] [lindex $want 1]"
    }
  }
  verdict tile_grid [expr {[llength $columns] == 4 && [llength $rows] == 4 && ![llength $off]}] \
    "[llength $columns] columns and [llength $rows] rows of tiles, each tile by lane and polarization; off: [join [lrange $off 0 4] {, }]"

  set wrong {}
  foreach tile $tiles {
    if {![info exists tile_index($tile)]} {
      continue
    }
    set polarization [expr {$tile_index($tile) % 2}]
    set want_orient [lindex {R0 MY} $polarization]
    set want_edge [lindex {east west} $polarization]
    if {[$tile getOrient] ne $want_orient || $pin_edge($tile) ne $want_edge || [$tile getPlacementStatus] ni {FIRM LOCKED}} {
      lappend wrong "[$tile getName] [$tile getOrient] pins $pin_edge($tile) [$tile getPlacementStatus]"
    }
  }
  verdict tile_orientation [expr {[array size tile_index] && ![llength $wrong]}] "X tiles R0 with pins east, Y tiles MY with pins west, all fixed; wrong: [join $wrong {, }]"

  # Gaps between tiles, between rows and between back-to-back columns, not
  # across a band
  set gaps {}
  foreach one $tiles {
    set a [$one getBBox]
    set north {}
    set east {}
    foreach other $tiles {
      set b [$other getBBox]
      if {$one eq $other} {
        continue
      }
      set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      if {$overlap_x > 0 && [$b yMin] > [$a yMin]} {
        set gap [expr {[$b yMin] - [$a yMax]}]
        if {$north eq "" || $gap < $north} {
          set north $gap
        }
      }
      if {$overlap_y > 0 && [$b xMin] > [$a xMin]} {
        set gap [expr {[$b xMin] - [$a xMax]}]
        if {$east eq "" || $gap < $east} {
          set east $gap
          set east_end [$b xMin]
        }
      }
    }
    if {$north ne ""} {
      lappend gaps [um $north]
    }
    if {$east ne ""} {
      set across_band 0
      foreach band $bands {
        if {[$a xMax] < [lindex $band 1] && $east_end > [lindex $band 0]} {
          set across_band 1
        }
      }
      if {!$across_band} {
        lappend gaps [um $east]
      }
    }
  }
  set gaps [lsort -real $gaps]
  if {[llength $gaps]} {
    verdict tile_gaps [expr {[lindex $gaps 0] >= 0.0 && [lindex $gaps end] <= 10.0}] \
      [format "%d gaps between neighbouring tiles, %.2f to %.2f um (10 um at most)" [llength $gaps] [lindex $gaps 0] [lindex $gaps end]]
  } else {
    verdict tile_gaps 0 "no gaps between neighbouring tiles found"
  }

  # Standard-cell rows
  # Rows stand in the bands, 2 um clear of the tiles' pin edges, and in the
  # strip below the lowest tile, which joins the bands.
  set keepout [expr {round(2.0 * $dbu)}]
  set strip_top [[$block getDieArea] yMax]
  foreach tile $tiles {
    set bottom [[$tile getBBox] yMin]
    if {$bottom < $strip_top} {
      set strip_top $bottom
    }
  }
  set band_rows [lrepeat [llength $bands] 0]
  set strip_rows 0
  set strip_spans 0
  set stray {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set placed 0
    for {set band 0} {$band < [llength $bands]} {incr band} {
      lassign [lindex $bands $band] x0 x1
      if {[$box xMin] >= $x0 + $keepout && [$box xMax] <= $x1 - $keepout} {
        lset band_rows $band [expr {[lindex $band_rows $band] + 1}]
        set placed 1
      }
    }
    if {!$placed && [llength $bands] == 2 && [$box yMax] <= $strip_top
        && [$box xMin] >= [lindex $bands 0 0] + $keepout && [$box xMax] <= [lindex $bands 1 1] - $keepout} {
      incr strip_rows
      set placed 1
      if {[$box xMin] <= [lindex $bands 0 1] - $keepout && [$box xMax] >= [lindex $bands 1 0] + $keepout} {
        incr strip_spans
      }
    }
    if {!$placed} {
      lappend stray [$row getName]
    }
  }
  verdict rows [expr {[llength $bands] == 2 && 0 ni $band_rows && $strip_spans && ![llength $stray]}] \
    [format "band rows %s, %d strip rows below %.2f um, %d of them from band 0 to band 1, %d elsewhere %s" \
      [join $band_rows " and "] $strip_rows [um $strip_top] $strip_spans [llength $stray] [lrange $stray 0 2]]

  # Standard cells in the bands and the strip only, none over a tile
  set tile_boxes {}
  set array {}
  foreach tile $tiles {
    set box [$tile getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend tile_boxes [list [$tile getName] {*}$corners]
    if {![llength $array]} {
      set array $corners
    }
    set array [list [expr {min([lindex $array 0], [lindex $corners 0])}] [expr {min([lindex $array 1], [lindex $corners 1])}] \
      [expr {max([lindex $array 2], [lindex $corners 2])}] [expr {max([lindex $array 3], [lindex $corners 3])}]]
  }
  set cells {}
  set misplaced {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    lappend cells [list [$inst getName] $x0 $y0 $x1 $y1]
    if {![$inst isPlaced]} {
      lappend misplaced "[$inst getName] unplaced"
      continue
    }
    set where "outside the bands and the strip"
    foreach band $bands {
      if {$x0 >= [lindex $band 0] && $x1 <= [lindex $band 1]} {
        set where {}
      }
    }
    if {[llength $bands] == 2 && $y1 <= $strip_top && $x0 >= [lindex $bands 0 0] && $x1 <= [lindex $bands 1 1]} {
      set where {}
    }
    if {$where ne "" && [llength $array]
        && $x1 > [lindex $array 0] && $x0 < [lindex $array 2] && $y1 > [lindex $array 1] && $y0 < [lindex $array 3]} {
      set where "between tiles"
    }
    foreach tile_box $tile_boxes {
      lassign $tile_box name tile_x0 tile_y0 tile_x1 tile_y1
      if {$x1 > $tile_x0 && $x0 < $tile_x1 && $y1 > $tile_y0 && $y0 < $tile_y1} {
        set where "over $name"
      }
    }
    if {$where ne ""} {
      lappend misplaced "[$inst getName] $where"
    }
  }
  verdict cell_places [expr {[llength $bands] == 2 && [llength $cells] && ![llength $misplaced]}] \
    "[llength $cells] standard cells, [llength $misplaced] outside the bands and the strip or over a tile [join [lrange $misplaced 0 2] {, }]"

  # Keep-out from the tiles' pin edges
  set segments {}
  foreach tile $tiles {
    set box [$tile getBBox]
    switch $pin_edge($tile) {
      east { lappend segments [list [$box xMax] [$box yMin] [$box xMax] [$box yMax]] }
      west { lappend segments [list [$box xMin] [$box yMin] [$box xMin] [$box yMax]] }
      south { lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMin]] }
      north { lappend segments [list [$box xMin] [$box yMax] [$box xMax] [$box yMax]] }
    }
  }
  set nearest {}
  foreach cell $cells {
    lassign $cell name cell_x0 cell_y0 cell_x1 cell_y1
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1
      set dx [expr {max(0, $x0 - $cell_x1, $cell_x0 - $x1)}]
      set dy [expr {max(0, $y0 - $cell_y1, $cell_y0 - $y1)}]
      set distance [expr {hypot($dx, $dy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set nearest_cell $name
      }
    }
  }
  if {$nearest eq ""} {
    verdict pin_keepout 0 "[llength $segments] tile pin edges and [llength $cells] standard cells to measure"
  } else {
    verdict pin_keepout [expr {[llength $segments] == [llength $tiles] && $nearest >= $keepout}] \
      [format "nearest standard cell %s %.3f um from a tile pin edge (2 um at least)" $nearest_cell [um $nearest]]
  }

  # Pins
  set edges [port_edges]
  set off {}
  dict for {edge names} $edges {
    if {$edge ne "south"} {
      lappend off {*}$names
    }
  }
  set south [expr {[dict exists $edges south] ? [dict get $edges south] : {}}]
  verdict pin_side [expr {[llength $south] && ![llength $off]}] "[llength $south] pins on the south edge, [llength $off] elsewhere [lrange $off 0 4]"

  # Pin groups from the port names
  # Field f of a data bus is its bits 10 f to 10 f + 9. Band 0 takes
  # tx_valid and the first half of the fields, band 1 the second half, and
  # the middle the ring, clock, rx_valid, reset and scan pins.
  set field_width 10
  set bits [dict create rx_data {} tx_data {}]
  set middle {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {[regexp {^([rt]x_data)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend bits $bus $bit
    } elseif {$name ne "tx_valid"} {
      lappend middle $name
    }
  }
  set width [llength [dict get $bits rx_data]]
  set fields [expr {$width / $field_width}]
  set planned_order [dict create 0 {tx_valid} 1 {}]
  for {set field 0} {$field < $fields} {incr field} {
    set band [expr {$field < $fields / 2 ? 0 : 1}]
    foreach bus {rx_data tx_data} {
      for {set bit [expr {$field * $field_width}]} {$bit < ($field + 1) * $field_width} {incr bit} {
        dict lappend planned_order $band "$bus\[$bit\]"
      }
    }
  }
  set buses_planned [expr {$width && $width % $field_width == 0 && $fields % 2 == 0
    && [lsort -integer [dict get $bits rx_data]] eq [lsort -integer [dict get $bits tx_data]]}]

  set pin_layer [$tech findLayer M5]
  set pin_pitch [expr {4 * [$pin_layer getPitch]}]
  set pin_x {}
  foreach name $south {
    set box [[$block findBTerm $name] getBBox]
    dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set by_x [lsort -integer -index 1 [lmap name $south {list $name [dict get $pin_x $name]}]]

  for {set band 0} {$band < 2} {incr band} {
    if {$band >= [llength $bands]} {
      verdict pins_band_$band 0 "band $band not found"
      continue
    }
    lassign [lindex $bands $band] x0 x1
    set below {}
    foreach pin $by_x {
      if {[lindex $pin 1] > $x0 && [lindex $pin 1] < $x1} {
        lappend below [lindex $pin 0]
      }
    }
    set want [dict get $planned_order $band]
    set difference {}
    for {set index 0} {$index < max([llength $below], [llength $want])} {incr index} {
      if {[lindex $below $index] ne [lindex $want $index]} {
        set difference "; pin $index is '[lindex $below $index]', '[lindex $want $index]' planned"
        break
      }
    }
    verdict pins_band_$band [expr {$buses_planned && $difference eq ""}] \
      "[llength $below] pins below band $band, [llength $want] planned, [lindex $want 0] to [lindex $want end] in field order$difference"
  }

  set kinds [dict create ring {} clock {} receive {} reset {} scan {} other {}]
  foreach name $middle {
    if {$name eq "clk"} {
      dict lappend kinds clock $name
    } elseif {$name eq "rx_valid"} {
      dict lappend kinds receive $name
    } elseif {[string match *rst* $name]} {
      dict lappend kinds reset $name
    } elseif {[string match scan_* $name]} {
      dict lappend kinds scan $name
    } elseif {[string match ring_* $name]} {
      dict lappend kinds ring $name
    } else {
      dict lappend kinds other $name
    }
  }
  set astray {}
  foreach name $middle {
    if {![dict exists $pin_x $name] || [llength $bands] != 2
        || [dict get $pin_x $name] <= [lindex $bands 0 1] || [dict get $pin_x $name] >= [lindex $bands 1 0]} {
      lappend astray $name
    }
  }
  verdict pins_middle [expr {[llength $middle] && [llength [dict get $kinds receive]] == 1 && ![llength [dict get $kinds other]] && ![llength $astray]}] \
    [format "%d ring, %d clock, %d receive valid, %d reset and %d scan pins; %d not between the bands %s; %d in no group %s" \
      [llength [dict get $kinds ring]] [llength [dict get $kinds clock]] [llength [dict get $kinds receive]] [llength [dict get $kinds reset]] \
      [llength [dict get $kinds scan]] [llength $astray] [lrange $astray 0 2] \
      [llength [dict get $kinds other]] [lrange [dict get $kinds other] 0 2]]

  if {[dict exists $pin_x clk]} {
    set distance [expr {abs([dict get $pin_x clk] - ([$die xMin] + [$die xMax]) / 2.0)}]
    verdict clock_pin [expr {$distance <= $pin_pitch}] \
      [format "clk %.3f um from the middle of the south edge (one pin pitch, %.3f um, at most)" [um $distance] [um $pin_pitch]]
  } else {
    verdict clock_pin 0 "no clk pin on the south edge"
  }

  # One M5 pin on every fourth track, neighbours of a group four tracks apart
  set grid [$block findTrackGrid $pin_layer]
  set track_index {}
  if {$grid ne "NULL"} {
    set index 0
    foreach x [$grid getGridX] {
      dict set track_index $x $index
      incr index
    }
  }
  set off {}
  set group_of {}
  foreach group {0 middle 1} names [list [dict get $planned_order 0] $middle [dict get $planned_order 1]] {
    foreach name $names {
      dict set group_of $name $group
    }
  }
  foreach group {0 middle 1} {
    set previous {}
    foreach pin $by_x {
      lassign $pin name x
      if {![dict exists $group_of $name] || [dict get $group_of $name] ne $group} {
        continue
      }
      set layers {}
      foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      set layers [lsort -unique $layers]
      if {$layers ne "M5" || ![dict exists $track_index $x]} {
        lappend off "$name on $layers, not on an M5 track"
        set previous {}
        continue
      }
      set track [dict get $track_index $x]
      if {$previous ne "" && $track - $previous != 4} {
        lappend off "$name [expr {$track - $previous}] tracks from its neighbour"
      }
      set previous $track
    }
  }
  verdict pin_tracks [expr {[dict size $track_index] && [llength $south] && ![llength $off]}] \
    "[llength $south] pins on M5 tracks, four tracks apart in each group; off: [join [lrange $off 0 4] {, }]"

  set chain_count 32
}

# Routing layers
set max_layer $::env(NLC_MAX_LAYER)
set want_layer [expr {$level eq "nlc_tile" ? "M6" : "M7"}]
verdict routing_layer [expr {$max_layer eq $want_layer}] "the flow routes signals up to $max_layer ($want_layer planned)"

set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set want_supply [expr {$level eq "nlc_tile" ? "M6" : "M9"}]
verdict supply_pins [expr {$supply_layers eq $want_supply}] "supply pins on [join $supply_layers {, }] ($want_supply planned)"

# Scan
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} {
    lappend plain [$inst getName]
  } elseif {[string match "SDFH*" $master]} {
    incr scan_flops
  }
}
verdict scan_flops [expr {![llength $plain] && $scan_flops > 0}] "$scan_flops scan flops, [llength $plain] plain flops [lrange $plain 0 2]"

set chained 0
set problems {}
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [trace_chain $index] count detail
  if {$count < 0} {
    lappend problems $detail
  } else {
    incr chained $count
    set last [lindex $detail end]
    if {[string match "*first_stage*" $last]} {
      lappend problems "chain $index ends on $last"
    }
  }
}
verdict scan_chains [expr {![llength $problems] && $chained == $scan_flops}] "$chain_count chains hold $chained of $scan_flops scan flops [join $problems {; }]"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
