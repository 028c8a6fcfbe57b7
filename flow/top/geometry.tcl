# Floorplan geometry of nlc_top, derived from the tile master and the port list

namespace eval ::top_geometry {
  proc microns { value } {
    variable dbu
    return [expr { double($value) / $dbu }]
  }

  # round up to a multiple of step (all in microns)
  proc snap_up { value step } {
    return [expr { ceil($value / $step - 1e-9) * $step }]
  }

  proc bus_of { name } {
    if { [regexp {^(.*)\[([0-9]+)\]$} $name -> base index] } {
      return [list $base $index]
    }
    return [list $name 0]
  }

  # Signal ports by the stretch of the south edge they belong to: below
  # band 0 tx_valid and the first half of the data fields, below band 1
  # the second half, and between the bands the clock, rx_valid and the rest.
  proc port_groups { field_width } {
    set block [ord::get_db_block]
    set fields 0
    foreach bterm [$block getBTerms] {
      lassign [bus_of [$bterm getName]] base index
      if { [regexp {^rx_data$} $base] } {
        set fields [expr { max($fields, $index / $field_width + 1) }]
      }
    }
    set groups [dict create band_0 {} middle {} band_1 {}]
    foreach bterm [$block getBTerms] {
      if { [$bterm getSigType] in {POWER GROUND} } {
        continue
      }
      set name [$bterm getName]
      lassign [bus_of $name] base index
      if { $base eq "tx_valid" } {
        dict lappend groups band_0 $name
      } elseif { [regexp {^(rx|tx)_data$} $base] } {
        set band [expr { $index / $field_width < $fields / 2 ? 0 : 1 }]
        dict lappend groups band_$band $name
      } else {
        dict lappend groups middle $name
      }
    }
    return $groups
  }

  proc compute { } {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    variable dbu [$block getDbUnitsPerMicron]

    # Tile master
    set tiles {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getType] eq "BLOCK" } {
        lappend tiles $inst
      }
    }
    if { [llength $tiles] != 16 } {
      utl::error FLW 901 "nlc_top: expected 16 tile instances, found [llength $tiles]"
    }
    set tile_master [[lindex $tiles 0] getMaster]
    set tile_width [microns [$tile_master getWidth]]
    set tile_height [microns [$tile_master getHeight]]

    # Row grid
    # Later stages run without PLACE_SITE and take the rows' site.
    if { [info exists ::env(PLACE_SITE)] } {
      foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $::env(PLACE_SITE)]
        if { $site ne "NULL" } {
          break
        }
      }
    } else {
      set site [[lindex [$block getRows] 0] getSite]
    }
    set site_width [microns [$site getWidth]]
    set row_height [microns [$site getHeight]]

    # Gaps between tiles carry only the grid.
    set gap_x [snap_up 1.0 [expr { 2 * $site_width }]]
    set gap_y [snap_up 1.0 $row_height]
    set margin [snap_up 2.0 $row_height]

    # Standard cells stay this far from a tile's pin edge.
    set keepout [snap_up 2.0 $site_width]

    # Pin groups
    # Each data field is one soft component, whose width the package gives.
    variable package_path
    set package_file [open $package_path r]
    set package_text [read $package_file]
    close $package_file
    if { ![regexp {SOFT_WIDTH\s*=\s*([0-9]+)} $package_text -> field_width] } {
      utl::error FLW 911 "nlc_top: SOFT_WIDTH not found in $package_path"
    }
    set groups [port_groups $field_width]

    # Spine bands
    # A band is as wide as the pins below it, one M5 pin on every fourth
    # track, which leaves free tracks between neighbours for the port
    # registers' wiring. Both bands take the width of the larger group.
    set pin_layer [$tech findLayer M5]
    set pin_pitch [expr { 4 * [microns [$pin_layer getPitch]] }]
    set band_pins [expr { max([llength [dict get $groups band_0]], [llength [dict get $groups band_1]]) }]
    set band_width [snap_up [expr { ($band_pins + 1) * $pin_pitch + 2 * $keepout }] [expr { 2 * $site_width }]]

    # Columns, west to east: tile, band 0, tile, tile, band 1, tile
    set tile_x [list \
      $margin \
      [expr { $margin + $tile_width + $band_width }] \
      [expr { $margin + 2 * $tile_width + $band_width + $gap_x }] \
      [expr { $margin + 3 * $tile_width + 2 * $band_width + $gap_x }]]
    set band_x0 [list [expr { [lindex $tile_x 0] + $tile_width }] [expr { [lindex $tile_x 2] + $tile_width }]]
    set band_x1 [lmap x $band_x0 { expr { $x + $band_width } }]
    set die_width [expr { [lindex $tile_x 3] + $tile_width + $margin }]

    # South strip
    # The strip holds the top's own cells that belong to neither band: the
    # ring node, decoder, register bank, reset synchronizers and scan
    # ports. Its height takes their area twice over (scan flops, hold and
    # repair buffers) at 30% density between the bands, above four rows
    # kept for the port buffers.
    set strip_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [$master getType] ne "CORE" || [regexp {^u_(band|spine_row)_[0-9]+[/.]} [$inst getName]] } {
        continue
      }
      set strip_area [expr { $strip_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
    }
    set strip_width [expr { [lindex $band_x0 1] - [lindex $band_x1 0] }]
    set port_rows 4
    set strip_height [snap_up [expr { $port_rows * $row_height + 2.0 * $strip_area / (0.3 * $strip_width) }] $row_height]

    # Die
    # The core stops two rows short of the south and north edges (see
    # floorplan.tcl), and the tiles stand above the strip.
    set core_inset [expr { 2 * $row_height }]
    set die_height [snap_up [expr { $core_inset + $strip_height + 4 * $tile_height + 3 * $gap_y + $margin }] $row_height]

    foreach name [info locals] {
      set ::top_geometry::$name [set $name]
    }
  }

  # Tile rows stand from the north edge down, so that the strip's height
  # follows from the die alone once the die is set.
  proc tile_y { row } {
    variable margin
    variable tile_height
    variable gap_y
    set die_height [microns [[[ord::get_db_block] getDieArea] yMax]]
    return [expr { $die_height - $margin - (4 - $row) * $tile_height - (3 - $row) * $gap_y }]
  }
}

set ::top_geometry::package_path [file normalize [file join [file dirname [info script]] .. .. rtl nlc_pkg.sv]]
::top_geometry::compute
