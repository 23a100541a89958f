read_db $::env(RESULTS_DIR)/[expr { [info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "6_final" }].odb

# ROUTED VIEW
# Signal and clock wiring on M2 to M5 over the cells, without the supply grid.
# The clock nets are highlighted, the SRAMs are outlined.
gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
select -name "clknet*" -type Net -highlight 0
select -name "clk" -type Net -highlight 0

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
set longest [expr { max([lindex $area 2] - [lindex $area 0], [lindex $area 3] - [lindex $area 1]) }]
save_image -area $area -resolution [expr { $longest / 800.0 }] $::env(PICTURE)
