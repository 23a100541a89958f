source [file dirname [info script]]/common.tcl

foreach name {SPARE_BUDGET_REFERENCE SPARE_BUDGET_VARIANT SPARE_BUDGET_SECTION} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL: $name is not set"
    exit 2
  }
}
set variant $::env(SPARE_BUDGET_VARIANT)
set block [open_database $::env(TARGET_DB)]
set reference [open_database $::env(SPARE_BUDGET_REFERENCE)]
set failures {}

proc centre { inst } {
  set box [$inst getBBox]
  set block [$inst getBlock]
  return [list [um $block [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um $block [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc place_key { inst } {
  set box [$inst getBBox]
  return "[[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]"
}

# Each signal pin as tie (on its cluster's tie-low net), open or wired.
proc pin_states { inst } {
  set states {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] && ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      set state open
    } elseif { [string match spare_*_tie [$net getName]] } {
      set state tie
    } else {
      set state wired
    }
    dict set states [[$iterm getMTerm] getName] $state
  }
  return $states
}

# SPARES OF REVISION A
# The ECO renames every spare flop that takes a register, so the spares are
# found by master and place in revision A and looked up at that place here.
set here {}
foreach inst [level_cells $block] {
  dict set here [place_key $inst] $inst
}
set kinds {}
set renamed 0
set rewired 0
foreach spare [level_cells $reference] {
  set name [$spare getName]
  if { ![string match spare_* $name] } {
    continue
  }
  set master [[$spare getMaster] getName]
  set kind [cell_kind $master]
  if { ![dict exists $kinds $kind] } {
    dict set kinds $kind {placed 0 used 0 left {}}
  }
  dict with kinds $kind {
    incr placed
  }
  if { ![dict exists $here [place_key $spare]] } {
    lappend failures "spare $name ($master) is not at its revision A place"
    continue
  }
  set inst [dict get $here [place_key $spare]]

  # A spare is used once it is renamed or once a pin that was tied or open in
  # revision A is wired. A spare flop keeps its clock, scan enable and scan
  # chain either way, and only its D pin leaves the tie net.
  set other_name [expr { [$inst getName] != $name }]
  set before [pin_states $spare]
  set after [pin_states $inst]
  set wired 0
  dict for {pin state} $before {
    if { $state != "wired" && [dict get $after $pin] == "wired" } {
      set wired 1
    }
  }
  incr renamed $other_name
  incr rewired $wired
  if { [is_register $master] && $other_name != $wired } {
    lappend failures [expr { $other_name ? "spare flop $name is renamed [$inst getName] but keeps its tied pins"
      : "spare flop $name is wired to the logic but keeps its name" }]
  }
  if { $other_name || $wired } {
    dict with kinds $kind {
      incr used
    }
    set used_names($name) 1
  } else {
    dict with kinds $kind {
      lappend left $inst
    }
  }
}
if { [dict size $kinds] == 0 } {
  lappend failures "revision A has no spare_* cells"
}
set used_total [array size used_names]
puts "$variant: $used_total spares used, $renamed renamed, $rewired with new wiring"

# EDIT LIST OF THE ECO
# Where the option was made by the ECO scripts, the spares that its edit lists
# name must be exactly the spares found used here.
if { [info exists ::env(SPARE_BUDGET_ECO_SPARES)] && $::env(SPARE_BUDGET_ECO_SPARES) != "" } {
  set stream [open $::env(SPARE_BUDGET_ECO_SPARES)]
  set listed [lsort -unique [regexp -all -inline {\S+} [read $stream]]]
  close $stream
  set found [lsort [array names used_names]]
  set unlisted [lmap name $found { expr { $name in $listed ? [continue] : $name } }]
  set unused [lmap name $listed { expr { $name in $found ? [continue] : $name } }]
  if { [llength $unlisted] || [llength $unused] } {
    lappend failures "the ECO's edit list names [llength $listed] spares and $used_total are used,\
      [llength $unlisted] not listed ([lrange $unlisted 0 4]), [llength $unused] listed but unused ([lrange $unused 0 4])"
  }
  set eco_note "The ECO's edit lists name the same [llength $listed] spares."
} elseif { $::env(TARGET_DB) != $::env(SPARE_BUDGET_REFERENCE) } {
  set eco_note "No edit list of the ECO was found to compare with."
} else {
  set eco_note ""
}

# REACH OF THE LEFT SPARES
# As in the spare check: from the centre of every cell that carries the name of
# the fuse buffer, the arbiter or the ALU to the centre of the nearest spare of a
# kind, in x plus y, with the cells' centres taken to 0.1 um. A register that
# revision B put on a spare flop counts with its group.
set groups {u_front.u_fuse.* {fuse buffer} u_arbiter.* arbiter u_alu.* ALU}
set cells [level_cells $block]
set counts {}
set reach {}
foreach {pattern group} $groups {
  set points {}
  foreach inst $cells {
    if { [string match $pattern [$inst getName]] } {
      lassign [centre $inst] x y
      dict set points [format "%.1f %.1f" $x $y] 1
    }
  }
  dict set counts $group [dict size $points]
  if { [dict size $points] == 0 } {
    lappend failures "no cell matches $pattern"
    continue
  }
  dict for {kind entry} $kinds {
    set locations [lmap inst [dict get $entry left] { centre $inst }]
    if { [llength $locations] == 0 } {
      dict set reach $kind $group none
      continue
    }
    set worst 0.0
    foreach point [dict keys $points] {
      lassign $point x y
      set near 1e9
      foreach location $locations {
        set distance [expr { abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y) }]
        if { $distance < $near } {
          set near $distance
        }
      }
      set worst [expr { max($worst, $near) }]
    }
    dict set reach $kind $group [format %.1f $worst]
  }
}

# TABLE
set columns [list kind placed used left {*}[dict values $groups]]
set rows {}
set totals {0 0 0}
foreach kind [lsort [dict keys $kinds]] {
  set entry [dict get $kinds $kind]
  set row [list $kind [dict get $entry placed] [dict get $entry used] [llength [dict get $entry left]]]
  foreach {pattern group} $groups {
    lappend row [expr { [dict exists $reach $kind $group] ? [dict get $reach $kind $group] : "-" }]
  }
  lappend rows $row
  set totals [lmap total $totals value [lrange $row 1 3] { expr { $total + $value } }]
  puts [format "%-8s %6d placed %5d used %5d left, reach %s" {*}[lrange $row 0 3] [lrange $row 4 end]]
}
lappend rows [list all {*}$totals {*}[lrepeat [dict size $groups] ""]]

set widths [lmap column $columns { string length $column }]
foreach row $rows {
  set widths [lmap width $widths cell $row { expr { max($width, [string length $cell]) } }]
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
proc table_line { widths cells } {
  set text [list [format "%-[lindex $widths 0]s" [lindex $cells 0]]]
  foreach width [lrange $widths 1 end] cell [lrange $cells 1 end] {
    lappend text [format "%${width}s" $cell]
  }
  return [string trimright [join $text "  "]]
}

set root [string trimright [pwd] /]/
set database $::env(TARGET_DB)
if { [string first $root $database] == 0 } {
  set database [string range $database [string length $root] end]
}
set stream [open $::env(SPARE_BUDGET_SECTION) w]
puts $stream $variant
puts $stream [string repeat - [string length $variant]]
puts $stream ""
puts $stream "Database ``$database``."
puts $stream "Reach is taken from [join [lmap {pattern group} $groups { format "%d %s" [dict get $counts $group] $group }] {, }]\
  cells (distinct centres)."
if { $eco_note != "" } {
  puts $stream $eco_note
}
puts $stream ""
puts $stream $rule
puts $stream [table_line $widths $columns]
puts $stream $rule
foreach row $rows {
  puts $stream [table_line $widths $row]
}
puts $stream $rule
close $stream

verdict spare_budget $failures [format "%s: %d spares, %d used, %d left" $variant {*}$totals]
