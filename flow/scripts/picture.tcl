read_db $::env(RESULTS_DIR)/3_place.odb

# PLACEMENT VIEW
# Cells and macros without the supply straps. Each group in PICTURE_GROUPS gets
# a highlight colour in turn (its registers carry the names), spares the last.
gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set colour 0
foreach pattern $::env(PICTURE_GROUPS) {
  select -name $pattern -type Inst -highlight $colour
  incr colour
}
select -name "spare_*" -type Inst -highlight 7

# The offscreen view has no size of its own, so area and resolution are given.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
set longest [expr { max([lindex $area 2] - [lindex $area 0], [lindex $area 3] - [lindex $area 1]) }]
save_image -area $area -resolution [expr { $longest / 640.0 }] $::env(PICTURE)
