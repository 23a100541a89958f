source $::env(PROJECT_ROOT)/flow/topaz_slice/macros.tcl

# SRAM PINS ON THE M4 TRACKS
# Each SRAM pin is a 24 nm square on M4 at the macro's edge, and it lies on an M4
# track only when the macro's origin is on the 48 nm track pitch. The upper
# SRAM of each column, stacked 28.0 um above the lower one, was 16 nm off, and
# detailed routing stopped at its pins (DRT-0255). Every SRAM moves up to the
# next multiple of 2.16 um, which is on both the row and the M4 track grid.
foreach inst [sram_instances_by_bank] {
  lassign [$inst getLocation] x y
  set level [expr { ceil($y / 2160.0 - 1e-6) * 2.16 }]
  if { abs($level * [dbu] - $y) > 0.5 } {
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr { round($level * [dbu]) }]
    $inst setPlacementStatus FIRM
    utl::info FLW 967 [format "%s moved up to %.3f um for the M4 tracks." [$inst getName] $level]
  }
}
