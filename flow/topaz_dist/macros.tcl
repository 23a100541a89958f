source $::env(FLOW_SCRIPTS)/macro_util.tcl

# FLIT FIFO
# Lanes 0 to 3 stand at the west end, lanes 4 to 7 at the east end, every pin
# edge toward the crossbar in the middle, so that the crossbar keeps the full
# height of horizontal tracks. Each SRAM has a gap of SRAM_GAP in front of its
# pins for its write and read registers and hold buffers.
set core [[ord::get_db_block] getCoreArea]
set srams [sram_instances_by_bank]
set width [macro_width [lindex $srams 0]]
set step [expr { $width + $::env(SRAM_GAP) }]
set bottom [expr { ([$core yMin] + [$core yMax]) / 2.0 / [dbu] - [macro_height [lindex $srams 0]] / 2 }]
set bottom [snap_down $bottom 2.16]
set west [expr { [$core xMin] / double([dbu]) }]
set east [expr { [$core xMax] / double([dbu]) - $width }]

foreach inst $srams lane {0 1 2 3 4 5 6 7} {
  if { $lane < 4 } {
    set x [expr { $west + $lane * $step }]
    set orient MY
  } else {
    set x [expr { $east - (7 - $lane) * $step }]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
