# Die of nlc_top from the tile master, ahead of initialize_floorplan

source [file join [file dirname [info script]] geometry.tcl]

namespace eval ::top_geometry {
  utl::info FLW 903 [format "nlc_top: tile %.3f x %.3f um, bands %.3f um for %d pins, strip %.3f um for %.1f um2 of cells" \
    $tile_width $tile_height $band_width $band_pins $strip_height $strip_area]
  utl::info FLW 904 [format "nlc_top: die %.3f x %.3f um (%.2f:1)" $die_width $die_height [expr { $die_width / $die_height }]]
}

# Rows span the die here and are cut back to the bands and the strip once
# the tiles are placed. The core stops two rows short of the south and
# north edges, because pdngen drops the vias of a rail that lies on the die
# edge (PDN-0195) and leaves that row's cells unconnected.
set ::env(DIE_AREA) [list 0 0 $::top_geometry::die_width $::top_geometry::die_height]
set ::env(CORE_AREA) [list 0 $::top_geometry::core_inset $::top_geometry::die_width \
  [expr { $::top_geometry::die_height - $::top_geometry::core_inset }]]
