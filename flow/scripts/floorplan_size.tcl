set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

# AREA AFTER THE SCAN SWAP
# Flops become SDFH of the same drive in POST_FLOORPLAN_TCL, after the core is
# sized, so their larger area is counted here.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set name [$master getName]
  if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive vt] } {
    set scan [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr { [$scan getWidth] * [$scan getHeight] / double($dbu * $dbu) }]
  }
  set cell_area [expr { $cell_area + $area }]
}

# CORE AND DIE
set core_area [expr { ($cell_area + $macro_area) * 100.0 / $::env(TARGET_UTILIZATION) }]
set width [expr { sqrt($core_area / $::env(TARGET_ASPECT)) }]
set height [expr { $core_area / $width }]
set width [expr { ceil($width / $site_width) * $site_width }]
set height [expr { ceil($height / $row_height) * $row_height }]
set margin [expr { 4 * $row_height }]

# FROZEN OUTLINE
# A level whose outline the top's floorplan already holds gives its core size,
# and the utilization follows from it.
if { [info exists ::env(CORE_SIZE)] } {
  lassign $::env(CORE_SIZE) width height
}

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $width }] [expr { $margin + $height }]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" \
  [expr { 2 * $margin + $width }] [expr { 2 * $margin + $height }]]
unset -nocomplain ::env(CORE_UTILIZATION)

utl::info FLW 900 [format "Cells %.1f um2, macros %.1f um2, core %.3f x %.3f um at %.2f%%" \
  $cell_area $macro_area $width $height [expr { ($cell_area + $macro_area) * 100.0 / ($width * $height) }]]
