# Pictures of the placed nlc_top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set image_dir $::env(WORK_HOME)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [list 0 0 [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
set resolution [expr { [lindex $die_area 2] / 3600 }]
gui::fit

# Placement, with each band foot and spine row highlighted
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
for { set lane 0 } { $lane < 8 } { incr lane } {
  select -type Inst -name "u_spine_row_${lane}/*" -highlight [expr { $lane % 4 }]
}
select -type Inst -name "u_band_0/*" -highlight 4
select -type Inst -name "u_band_1/*" -highlight 4
save_image -area $die_area -resolution $resolution $image_dir/nlc_top_place.png
gui::clear_highlights -1
gui::clear_selections

# South edge: pins, port buffers and the logic above them
source [file join [file dirname [info script]] geometry.tcl]
set south [list [expr { [lindex $::top_geometry::band_x0 0] - 2 }] 0 \
  [expr { [lindex $::top_geometry::band_x1 1] + 2 }] [expr { [::top_geometry::tile_y 0] + 40 }]]
save_image -area $south -resolution [expr { $resolution / 3 }] $image_dir/nlc_top_south.png

# Power grid
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Layers/*" visible false
foreach layer {M6 M7 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible true
}
save_image -area $die_area -resolution $resolution $image_dir/nlc_top_grid.png
