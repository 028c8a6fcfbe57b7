# Standard-cell rows and placement regions of nlc_top, once the tiles stand

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu $::top_geometry::dbu
set keepout $::top_geometry::keepout
set row_height $::top_geometry::row_height

proc to_dbu { value } {
  return [expr { round($value * $::top_geometry::dbu) }]
}

# Tiles' extent
set strip_top 1e30
foreach inst $::top_geometry::tiles {
  set strip_top [expr { min($strip_top, [::top_geometry::microns [[$inst getBBox] yMin]]) }]
}

# Rows
# Standard cells stand only in the two bands and in the strip below the
# tiles, which joins the bands. No row is left between tiles, where only
# the grid runs. A row stays one row clear of the tiles' south edges.
set bands {}
foreach x0 $::top_geometry::band_x0 x1 $::top_geometry::band_x1 {
  lappend bands [list [expr { $x0 + $keepout }] [expr { $x1 - $keepout }]]
}
set rows {}
foreach row [$block getRows] {
  lappend rows [list $row [$row getName] [$row getSite] [lindex [$row getOrigin] 1] [$row getOrient]]
}
foreach row $rows {
  odb::dbRow_destroy [lindex $row 0]
}
set strip_rows 0
foreach row $rows {
  lassign $row old_row name site y orientation
  set site_width [$site getWidth]
  set y_top [expr { [::top_geometry::microns $y] + $row_height }]
  if { $y_top <= $strip_top - $row_height + 1e-6 } {
    set spans [list [list [lindex $bands 0 0] [lindex $bands 1 1]]]
    incr strip_rows
  } else {
    set spans $bands
  }
  set index 0
  foreach span $spans {
    lassign $span x0 x1
    set first_site [expr { int(ceil(double([to_dbu $x0]) / $site_width)) * $site_width }]
    set site_count [expr { ([to_dbu $x1] - $first_site) / $site_width }]
    odb::dbRow_create $block ${name}_$index $site $first_site $y $orientation HORIZONTAL $site_count $site_width
    incr index
  }
}
utl::info FLW 925 [format "nlc_top: %d strip rows below %.3f um, band rows in (%.3f %.3f) and (%.3f %.3f)" \
  $strip_rows $strip_top {*}[join $bands]]

# Placement regions
# Each band's foot registers stand at its south end above the pins, each
# spine row's registers beside its two tiles, and every other standard cell
# of the top in the strip between the bands. The regions guide global
# placement and are dropped ahead of legalization. The global placer takes
# a region by its bounding box, so each region is a single rectangle.
proc cell_area { insts } {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  return [expr { $area / $::top_geometry::dbu / $::top_geometry::dbu }]
}

proc add_region { name box insts } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box { to_dbu $value }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::info FLW 923 [format "nlc_top: region %s, %d cells, %.1f um2 in (%.3f %.3f) (%.3f %.3f)" \
    $name [llength $insts] [cell_area $insts] {*}$box]
}

set region_density 0.3
set foot_cells [dict create 0 {} 1 {}]
set row_cells [dict create]
set strip_cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  if { [regexp {^u_band_([01])[/.]} [$inst getName] -> band] } {
    dict lappend foot_cells $band $inst
  } elseif { [regexp {^u_spine_row_([0-7])[/.]} [$inst getName] -> lane] } {
    dict lappend row_cells $lane $inst
  } else {
    lappend strip_cells $inst
  }
}

# The lowest rows stay outside every region for the port buffers, which
# are added after global placement. Four rows take a BUFx2 for each port
# at under half density.
set port_top [expr { [ord::dbu_to_microns [[$block getCoreArea] yMin]] + $::top_geometry::port_rows * $row_height }]
set strip_box [list [lindex $::top_geometry::band_x1 0] $port_top [lindex $::top_geometry::band_x0 1] \
  [expr { $strip_top - $row_height }]]
add_region strip $strip_box $strip_cells

set foot_tops {}
dict for {band insts} $foot_cells {
  lassign [lindex $bands $band] x0 x1
  set height [expr { max([cell_area $insts] / (($x1 - $x0) * $region_density), 10.0) }]
  set foot_top [::top_geometry::snap_up [expr { $port_top + $height }] $row_height]
  lappend foot_tops $foot_top
  add_region band_$band [list $x0 $port_top $x1 $foot_top] $insts
}

dict for {lane insts} $row_cells {
  set band [expr { $lane / 4 }]
  lassign [lindex $bands $band] x0 x1
  set y0 [::top_geometry::tile_y [expr { $lane % 4 }]]
  set y1 [expr { $y0 + $::top_geometry::tile_height }]
  set y0 [expr { max($y0, [lindex $foot_tops $band] + $row_height) }]
  add_region spine_row_$lane [list $x0 $y0 $x1 $y1] $insts
}

# Gaps between tiles
# The gaps carry only the grid. In T11 the router took 32 nets from the
# strip to a band through them, so each gap gets a routing obstruction on
# M2 to M6. M7 stays open, because the grid's M7 straps cross the gaps and
# an obstruction under them would read as a short.
set tile_boxes [lmap inst $::top_geometry::tiles {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set gap_limit [to_dbu 10.0]
set gap_boxes {}
foreach a $tile_boxes {
  foreach b $tile_boxes {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    # b east of a, rows overlapping
    if {$bx0 >= $ax1 && $bx0 - $ax1 <= $gap_limit && min($ay1, $by1) > max($ay0, $by0)} {
      lappend gap_boxes [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
    }
    # b north of a, columns overlapping
    if {$by0 >= $ay1 && $by0 - $ay1 <= $gap_limit && min($ax1, $bx1) > max($ax0, $bx0)} {
      lappend gap_boxes [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
    }
  }
}
# Crossings
# Where four tiles meet, neither gap's box covers the square between their
# corners. In run M3 a clock net was routed through such a square in the
# middle column gap and left four shorts with the boxes around it.
set crossings {}
foreach a $gap_boxes {
  foreach b $gap_boxes {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {$ax0 == $bx0 && $ax1 == $bx1 && $by0 > $ay1 && $by0 - $ay1 <= $gap_limit} {
      lappend crossings [list $ax0 $ay1 $ax1 $by0]
    }
  }
}
lappend gap_boxes {*}$crossings

set tech [[ord::get_db] getTech]
foreach box $gap_boxes {
  foreach layer_name {M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$box
  }
}
utl::info FLW 926 "nlc_top: [llength $gap_boxes] gaps between tiles, [llength $crossings] of them crossings, closed to signal routing on M2 to M6"
