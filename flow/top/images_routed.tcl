# Pictures of the routed nlc_top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set image_dir $::env(WORK_HOME)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [list 0 0 [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
set resolution [expr { [lindex $die_area 2] / 1800 }]
gui::fit

# Signal routing over the tiles and the band, supplies hidden
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $die_area -resolution $resolution $image_dir/nlc_top_routed.png

# Clock nets alone: the tile trunks and the register tree
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
save_image -area $die_area -resolution $resolution $image_dir/nlc_top_clock.png

# Supply grid alone, M7 to M9, over the south-west corner (the first tile
# and the band's edge), 120 x 60 um: at the die's scale the straps merge
set grid_area [list [lindex $die_area 0] [lindex $die_area 1] \
  [expr {[lindex $die_area 0] + 120}] [expr {[lindex $die_area 1] + 60}]]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Layers/*" visible false
foreach layer {M7 V7 M8 V8 M9} {
  gui::set_display_controls "Layers/$layer" visible true
}
save_image -area $grid_area -resolution [expr {120.0 / 1800}] $image_dir/nlc_top_grid.png
