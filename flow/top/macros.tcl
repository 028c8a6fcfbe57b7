# Tile placement of nlc_top

source [file join [file dirname [info script]] geometry.tcl]

# Tile 2 l + p serves lane l and polarization p. Lane l stands in row l % 4
# of band l / 4, its X tile west of the band (R0) and its Y tile east of it
# (MY), so every pin edge faces its band and the two middle columns stand
# back to back.
foreach inst $::top_geometry::tiles {
  if { ![regexp {u_tile_([0-9]+)$} [$inst getName] -> index] } {
    utl::error FLW 921 "nlc_top: tile instance [$inst getName] has no index"
  }
  set lane [expr { $index / 2 }]
  set polarization [expr { $index % 2 }]
  set row [expr { $lane % 4 }]
  set column [expr { 2 * ($lane / 4) + $polarization }]
  set orientation [expr { $polarization == 0 ? "R0" : "MY" }]
  set x [lindex $::top_geometry::tile_x $column]
  set y [::top_geometry::tile_y $row]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 922 [format "nlc_top: %s lane %d row %d column %d %s at (%.3f, %.3f)" \
    [$inst getName] $lane $row $column $orientation \
    [::top_geometry::microns [$box xMin]] [::top_geometry::microns [$box yMin]]]
}
