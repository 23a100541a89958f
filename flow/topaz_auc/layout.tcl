# Partitions by master: the slices ordered by instance name, then the distributor.
proc partition_instances { block } {
  set slices {}
  set dist ""
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      topaz_slice { lappend slices [list [$inst getName] $inst] }
      topaz_dist { set dist $inst }
    }
  }
  if { [llength $slices] != 4 || $dist == "" } {
    utl::error FLW 990 "The top holds [llength $slices] slices and [expr { $dist == "" ? 0 : 1 }] distributor, not 4 and 1."
  }
  set ordered {}
  foreach item [lsort -dictionary -index 0 $slices] {
    lappend ordered [lindex $item 1]
  }
  return [list $ordered $dist]
}

proc snap_up { value pitch } {
  return [expr { ceil($value / $pitch - 1e-6) * $pitch }]
}

# TOP LAYOUT
# Positions in um, derived from the partitions' sizes and the strip, stage and
# channel widths. Partition origins lie on a 0.432 um grid, a multiple of the
# site width and of the M3 to M5 track pitches, so the partitions' pins land on
# the top's tracks.
proc top_layout { block } {
  set dbu [$block getDbUnitsPerMicron]
  lassign [partition_instances $block] slices dist
  set grid 0.432
  set strip $::env(EDGE_STRIP)
  set channel $::env(CHANNEL)
  set stage $::env(PASS_STAGE_WIDTH)
  set slice_master [[lindex $slices 0] getMaster]
  set slice_width [expr { [$slice_master getWidth] / double($dbu) }]
  set slice_height [expr { [$slice_master getHeight] / double($dbu) }]
  set dist_width [expr { [[$dist getMaster] getWidth] / double($dbu) }]
  set dist_height [expr { [[$dist getMaster] getHeight] / double($dbu) }]

  # SOUTH BAND
  set bottom [snap_up $strip $grid]
  set x [snap_up [expr { $strip + $stage }] $grid]
  set places {}
  foreach slice $slices {
    dict set places [$slice getName] [list $x $bottom]
    set last_x $x
    set x [snap_up [expr { $x + $slice_width + $channel }] $grid]
  }
  set band_right [expr { $last_x + $slice_width }]
  set width [snap_up [expr { $band_right + $stage + $strip }] $grid]

  # NORTH BAND
  set slice_top [expr { $bottom + $slice_height }]
  set dist_x [expr { round(($width - $dist_width) / 2 / $grid) * $grid }]
  set dist_y [snap_up [expr { $slice_top + $channel }] $grid]
  dict set places [$dist getName] [list $dist_x $dist_y]
  set dist_top [expr { $dist_y + $dist_height }]
  set height [snap_up [expr { $dist_top + $strip }] $grid]

  # TOP REGIONS
  set first_x [lindex [dict get $places [[lindex $slices 0] getName]] 0]
  set middle [expr { $width / 2 }]
  set regions [dict create \
    pass_west [list $strip $bottom $first_x $slice_top] \
    pass_east [list $band_right $bottom [expr { $width - $strip }] $slice_top] \
    registers [list $strip $dist_y [expr { $dist_x - $channel }] $dist_top] \
    completions [list [expr { $middle - 30 }] $slice_top [expr { $middle + 30 }] $dist_y]]

  return [dict create die [list 0 0 $width $height] places $places regions $regions \
    slices $slices dist $dist]
}
