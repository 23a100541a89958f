source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# CONSTRAINTS
# The SDC is read as written, so that a name matching nothing warns here (STA-0363
# and the like), which the Makefile turns into a failure.
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set failures {}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup [string trim [sta::redirect_string_end]]
if { $setup != "" } {
  puts $setup
  lappend failures "check_setup reports problems"
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db] getTech]
set grid [expr { [$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1 }]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
    || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    lappend failures "macro $name lies outside the die"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# PORTS
set pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend pins [list [$bterm getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
for { set i 0 } { $i < [llength $pins] } { incr i } {
  lassign [lindex $pins $i] name layer x0 y0 x1 y1
  for { set j [expr { $i + 1 }] } { $j < [llength $pins] } { incr j } {
    lassign [lindex $pins $j] other other_layer u0 v0 u1 v1
    if { $layer == $other_layer && $name != $other && $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1 } {
      lappend failures "ports $name and $other overlap on $layer"
    }
  }
}

# CELLS
sta::redirect_string_begin
set placement_error [catch { check_placement -verbose } message]
set placement [sta::redirect_string_end]
if { $placement_error || ($message ne "" && $message != 0) } {
  puts $placement
  lappend failures "check_placement: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    lappend failures "check_power_grid $net: $message"
  }
}

# TIMING AT THE SLOW CORNER
report_worst_slack -max
report_tns

foreach failure $failures {
  utl::warn FLW 950 $failure
}
if { [llength $failures] } {
  utl::error FLW 951 "[llength $failures] placement checks failed."
}
utl::info FLW 952 "Placement checks passed: constraints, [llength $macros] macros, [llength $pins] port shapes, cells and supplies."
