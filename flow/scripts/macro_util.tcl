proc dbu { } {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc macro_width { inst } {
  return [expr { [[$inst getMaster] getWidth] / double([dbu]) }]
}

proc macro_height { inst } {
  return [expr { [[$inst getMaster] getHeight] / double([dbu]) }]
}

proc snap_down { value pitch } {
  return [expr { floor($value / $pitch + 1e-6) * $pitch }]
}

# SRAMs ordered by the first index in their instance names (the bank or lane).
proc sram_instances_by_bank { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      if { ![regexp {(\d+)} [$inst getName] -> index] } {
        utl::error FLW 910 "SRAM [$inst getName] carries no index in its name."
      }
      lappend found [list $index [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $found]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# The longest span of a west or east edge with no macro behind it, whose M4
# obstruction would block pins there, as "low-high" in um.
proc free_span { block side } {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set taken {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { ($side == "left" && [$box xMin] <= [$core xMin] + $dbu)
      || ($side == "right" && [$box xMax] >= [$core xMax] - $dbu) } {
      lappend taken [list [expr { [$box yMin] - 2 * $dbu }] [expr { [$box yMax] + 2 * $dbu }]]
    }
  }
  set start [$core yMin]
  set best [list 0 0]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span low high
    if { $low - $start > [lindex $best 1] - [lindex $best 0] } {
      set best [list $start $low]
    }
    set start [expr { max($start, $high) }]
  }
  if { [$core yMax] - $start > [lindex $best 1] - [lindex $best 0] } {
    set best [list $start [$core yMax]]
  }
  return [format "%.3f-%.3f" [expr { [lindex $best 0] / double($dbu) }] \
    [expr { [lindex $best 1] / double($dbu) }]]
}
