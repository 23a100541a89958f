source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_SCRIPTS)/spare_util.tcl
set failures {}
proc fail { message } {
  global failures
  lappend failures $message
}
proc area { box } {
  return [expr { double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) }]
}

# STARTING UTILIZATION
# Cells after the scan swap and macros over the core, before taps and placement.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(RESULTS_DIR)/2_1_floorplan.odb
set block [[$floorplan getChip] getBlock]
set used 0.0
foreach inst [$block getInsts] {
  set used [expr { $used + [area [$inst getBBox]] }]
}
set start [expr { 100.0 * $used / [area [$block getCoreArea]] }]
if { abs($start - $::env(TARGET_UTILIZATION)) > 1.0 } {
  fail [format "starting utilization %.1f%% is off the target of %s%%" $start $::env(TARGET_UTILIZATION)]
}
# PLACED DESIGN
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set cells [standard_cells $block]
set used 0.0
foreach inst [$block getInsts] {
  set used [expr { $used + [area [$inst getBBox]] }]
}
set placed [expr { 100.0 * $used / [area $core] }]

# MACROS: ORIENTATION, PIN SIDE AND KEEP-OUT
# Every SRAM stands upright (R0 or MY, so its M4 pins run east-west) and has at
# least MACRO_PIN_ROOM um of free core in front of its pin edge.
set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
set macros [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] isBlock] ? $inst : "" } }] ""]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getOrient] ni {R0 MY} } {
    fail "macro $name is [$inst getOrient], not upright"
    continue
  }
  set facing [expr { [$inst getOrient] == "R0" ? "west" : "east" }]
  set room [expr { $facing == "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax] }]
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other == $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax] } {
      continue
    }
    if { $facing == "west" && [$other_box xMax] <= [$box xMin] } {
      set room [expr { min($room, [$box xMin] - [$other_box xMax]) }]
    }
    if { $facing == "east" && [$other_box xMin] >= [$box xMax] } {
      set room [expr { min($room, [$other_box xMin] - [$box xMax]) }]
    }
  }
  if { $room < $::env(MACRO_PIN_ROOM) * $dbu } {
    fail [format "macro %s faces %s with %.1f um of room" $name $facing [expr { $room / double($dbu) }]]
  }
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if { [$cell_box xMax] > [$box xMin] - $halo_x && [$cell_box xMin] < [$box xMax] + $halo_x
      && [$cell_box yMax] > [$box yMin] - $halo_y && [$cell_box yMin] < [$box yMax] + $halo_y } {
      fail "cell [$cell getName] lies in the keep-out of $name"
    }
  }
}

# PIN SIDES AND LAYERS
set sides {PINS_NORTH {top IO_PLACER_V} PINS_SOUTH {bottom IO_PLACER_V}
  PINS_WEST {left IO_PLACER_H} PINS_EAST {right IO_PLACER_H}}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  set wanted ""
  dict for {variable side} $sides {
    foreach pattern [env_var_or_empty $variable] {
      if { $wanted == "" && [string match $pattern [$bterm getName]] } {
        set wanted $side
      }
    }
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set edge [expr { [$box yMax] == [$die yMax] ? "top" : [$box yMin] == [$die yMin] ? "bottom"
    : [$box xMin] == [$die xMin] ? "left" : [$box xMax] == [$die xMax] ? "right" : "inside" }]
  if { $wanted == "" } {
    fail "port [$bterm getName] has no side in PINS_NORTH, PINS_SOUTH, PINS_WEST or PINS_EAST"
  } elseif { $edge != [lindex $wanted 0] || $layer != $::env([lindex $wanted 1]) } {
    fail "port [$bterm getName] is on $edge/$layer, wanted [lindex $wanted 0]/$::env([lindex $wanted 1])"
  }
}

# ROUTING LAYERS
if { $::env(MAX_ROUTING_LAYER) != "M5" || $::env(MIN_ROUTING_LAYER) != "M2" } {
  fail "routing layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M5"
}
set top_level [[[[ord::get_db] getTech] findLayer M5] getRoutingLevel]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level } {
        fail "supply wire of [$net getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

# SCAN CHAINS
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if { [string match SDFH* $master] } {
    dict set flops [$cell getName] 0
    if { [[$cell findITerm SE] getNet] != $scan_enable } {
      fail "scan flop [$cell getName] has SE off scan_en"
    }
  } elseif { [[$cell getMaster] isSequential] && ![string match ICG* $master] } {
    fail "flop [$cell getName] ($master) is not a scan flop"
  }
}
set lengths {}
for { set k 0 } { $k < $::env(SCAN_CHAINS) } { incr k } {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set last ""
  while { 1 } {
    set next ""
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] == "SI" } {
        set next [$iterm getInst]
      }
    }
    if { $next == "" } {
      break
    }
    if { [dict get $flops [$next getName]] } {
      fail "scan chain $k loops at [$next getName]"
      break
    }
    dict set flops [$next getName] 1
    set last [$next getName]
    incr length
    set net [[$next findITerm QN] getNet]
  }
  # The port's own buffer stands between the last flop and scan_out. The last
  # flop's output can also feed buffers of its functional loads, so every
  # buffer path of up to four hops is searched.
  set port "scan_out\[$k\]"
  set nets [list $net]
  set reached 0
  for { set hop 0 } { $hop <= 4 && !$reached && [llength $nets] > 0 } { incr hop } {
    set following {}
    foreach candidate $nets {
      if { [lsearch -exact [lmap bterm [$candidate getBTerms] { $bterm getName }] $port] >= 0 } {
        set reached 1
      }
      foreach iterm [$candidate getITerms] {
        if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
          set output [[$iterm getInst] getFirstOutput]
          if { $output != "NULL" && [$output getNet] != "NULL" } {
            lappend following [$output getNet]
          }
        }
      }
    }
    set nets $following
  }
  if { !$reached } {
    fail "scan chain $k does not reach scan_out\[$k\]"
  }
  if { [string match $::env(SYNC_FIRST_STAGE) $last] } {
    fail "scan chain $k ends on the synchronizer stage $last"
  }
  lappend lengths $length
}
dict for {name seen} $flops {
  if { !$seen } {
    fail "scan flop $name is on no chain"
  }
}
if { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.1 * [tcl::mathfunc::max {*}$lengths] } {
  fail "scan chains are unbalanced: $lengths"
}

# SPARES
set spares [lsearch -all -inline -glob [lmap cell $cells { $cell getName }] spare_*]
set share [expr { 100.0 * [llength $spares] / [llength $cells] }]
if { $share < 2.0 } {
  fail [format "spares are %.2f%% of the instances" $share]
}
set kinds {}
foreach name $spares {
  set inst [$block findInst $name]
  set kind [lindex [split $name _] 2]
  dict lappend kinds $kind [centre $inst]
  if { ([$inst isDoNotTouch] ? 1 : 0) == ($kind == "sdfh" ? 1 : 0) } {
    fail "spare $name has the wrong dont_touch"
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [lsearch {CLK SE SI} [[$iterm getMTerm] getName]] < 0
      && ![string match spare_*_tie [[$iterm getNet] getName]] } {
      fail "spare $name input [[$iterm getMTerm] getName] is not tied"
    }
  }
}
if { ![env_var_exists_and_non_empty SPARE_REACH] } {
  set regions {}
} else {
  set regions [spare_regions $block]
}
foreach region $regions {
  lassign $region pattern x0 y0 x1 y1
  dict for {kind points} $kinds {
    set worst 0.0
    for { set x $x0 } { $x <= $x1 } { set x [expr { $x + 1.0 }] } {
      for { set y $y0 } { $y <= $y1 } { set y [expr { $y + 1.0 }] } {
        set near 1e9
        foreach point $points {
          set near [expr { min($near, hypot([lindex $point 0] - $x, [lindex $point 1] - $y)) }]
        }
        set worst [expr { max($worst, $near) }]
      }
    }
    if { $worst > $::env(SPARE_REACH) } {
      fail [format "spare %s is %.1f um from a point of %s" $kind $worst $pattern]
    }
  }
}

# VERDICT
utl::info FLW 960 [format "Utilization %.1f%% at the start, %.1f%% placed; %d macros; chains %s; spares %.2f%%" \
  $start $placed [llength $macros] $lengths $share]
foreach failure $failures {
  utl::warn FLW 961 $failure
}
if { [llength $failures] } {
  utl::error FLW 962 "Floorplan check failed: [llength $failures] findings."
}
utl::info FLW 963 "Floorplan check passed."
