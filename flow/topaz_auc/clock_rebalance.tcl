source $::env(DESIGN_DIR)/layout.tcl
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
lassign [partition_instances $block] slices dist
set partitions [concat $slices [list $dist]]
set ::clock_buffer BUFx24_ASAP7_75t_L
set ::stage_delay 25.0
set ::clock_parasitics -global_routing
set ::balance_prefix clkbuf_rebalance
set ::balance_index 0
source $::env(DESIGN_DIR)/clock_procs.tcl
source $::env(FLOW_SCRIPTS)/cts_report.tcl

# CLOCK BALANCE ON GLOBAL ROUTES
# The tree is balanced after CTS on placement estimates, but routing takes the
# register tree's long nets around the partitions and partly on M4 and M5. In
# run top-final-11 its leaves came out up to 152 ps later than estimated, the
# register clock's registers 130 ps ahead of the register tree, and 33 leaf
# inputs over the slew limit. Global routing saw the same nets within about
# 25 ps. So the top is routed once here, the branches are measured on those
# routes and balanced again, and the flow's own global route follows.
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
refresh_timing
global_route -start_incremental
# The resizer legalizes each inserted buffer on the placer's grid, which a
# session that has not run the placer lacks (SIGFPE in pointOffMacro).
detailed_placement

# A point outside every partition, moved to the nearest edge if it falls inside one.
proc outside_partitions { x y partitions } {
  foreach inst $partitions {
    set box [$inst getBBox]
    if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
      set room [expr { round(2.0 * $::dbu) }]
      set moves [list \
        [list [expr { $x - [$box xMin] }] [expr { [$box xMin] - $room }] $y] \
        [list [expr { [$box xMax] - $x }] [expr { [$box xMax] + $room }] $y] \
        [list [expr { $y - [$box yMin] }] $x [expr { [$box yMin] - $room }]] \
        [list [expr { [$box yMax] - $y }] $x [expr { [$box yMax] + $room }]]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# LONG REGISTER TREE NETS
# The nets into the leaf buffers run from the channel under the distributor
# down the die's edges, and with a dozen leaf inputs on 250 um of wire their
# far loads saw over 400 ps of slew in run top-final-11. Where any load of
# such a net passes the limit on the global routes, its loads are cut along
# their longer side into groups of at most 70 um, and each group gets a
# buffer at its centre, so the long wire drives one input a group.
proc load_groups { loads span } {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $loads] < 2 || ($width <= $span && $height <= $span) } {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $loads]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [load_groups [lrange $sorted 0 [expr { $half - 1 }]] $span] \
    [load_groups [lrange $sorted $half end] $span]]
}

set slew_limit 0.24e-9
set group_span [expr { round(70.0 * $::dbu) }]
set split 0
set leaf_nets [dict create]
foreach inst [$block getInsts] {
  if { [string match clkbuf_leaf_*_clk_regs [$inst getName]] } {
    set net [[input_iterm $inst] getNet]
    dict set leaf_nets [$net getName] $net
  }
}
dict for {name net} $leaf_nets {
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [tcl::mathfunc::max $worst [sta::time_ui_sta [get_property $pin slew_max]]]
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $pin $x $y]
  }
  if { $worst <= $slew_limit } {
    continue
  }
  set groups [load_groups $loads $group_span]
  foreach group $groups {
    set x [expr { round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group])) }]
    set y [expr { round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group])) }]
    lassign [outside_partitions $x $y $partitions] x y
    insert_buffer -buffer_cell $::clock_buffer -load_pins [lmap load $group { lindex $load 0 }] \
      -location [list [expr { $x / double($::dbu) }] [expr { $y / double($::dbu) }]] \
      -buffer_name clkbuf_split_$split -net_name clknet_split_${split}_clk_regs
    incr split
  }
  utl::info FLW 950 [format "Net %s into the leaves: %.0f ps of slew, %d loads in %d groups." \
    $name [expr { $worst * 1e12 }] [llength $loads] [llength $groups]]
}
detailed_placement
global_route -end_incremental
refresh_timing
global_route -start_incremental

# REGISTER TREE LEAVES
# Every leaf is brought within half a buffer of the latest by buffers at its input.
set leaves [register_tree_leaves]
set latest 0.0
foreach leaf $leaves {
  set latest [tcl::mathfunc::max $latest [mean_arrival [lindex $leaf 1]]]
}
set added 0
foreach leaf $leaves {
  lassign $leaf inst registers
  set delta [expr { $latest - [mean_arrival $registers] }]
  if { $delta > $::stage_delay / 2 } {
    incr added [shift_clock_pin [input_iterm $inst] $delta]
  }
}
utl::info FLW 951 [format "Register tree: %d leaves, latest at %.1f ps, %d buffers ahead of the earlier ones." \
  [llength $leaves] $latest $added]
detailed_placement
global_route -end_incremental
refresh_timing
global_route -start_incremental

# BRANCHES
# The partitions and the register tree go to the later of the latest partition
# and the register tree's mean, the clock gates then each to the same target.
set root [$block findInst clkbuf_regs_0_clk]
set tree_registers [registers_below [[$root getFirstOutput] getNet]]
set target [mean_arrival $tree_registers]
foreach inst $partitions {
  set arrival [partition_arrival $inst]
  utl::info FLW 952 [format "Partition %s: %.1f ps on global routes." [$inst getName] $arrival]
  set target [tcl::mathfunc::max $target $arrival]
}
utl::info FLW 953 [format "Target %.1f ps, register tree mean %.1f ps." $target [mean_arrival $tree_registers]]
foreach inst $partitions {
  set delta [expr { $target - [partition_arrival $inst] }]
  set steps [shift_clock_pin [[pin_buffer $inst] findITerm A] $delta]
  utl::info FLW 954 [format "Partition %s: %+d buffers for %+.1f ps." [$inst getName] $steps $delta]
}
set delta [expr { $target - [mean_arrival $tree_registers] }]
set steps [shift_clock_pin [$root findITerm A] $delta]
utl::info FLW 955 [format "Register tree: %+d buffers for %+.1f ps." $steps $delta]
detailed_placement
global_route -end_incremental
refresh_timing
global_route -start_incremental

# Gates behind the register clock gate follow it, so each depth of gating is
# measured after the one above it has moved.
proc gate_depth { inst } {
  set depth 0
  set term [$inst findITerm CLK]
  while { $term != "NULL" && [$term getNet] != "NULL" } {
    set driver [[$term getNet] getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      incr depth
      set term [$inst findITerm CLK]
    } else {
      set term [input_iterm $inst]
    }
  }
  return $depth
}

set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set registers [registers_below [[$inst findITerm GCLK] getNet]]
    if { [llength $registers] } {
      lappend gates [list $inst [gate_depth $inst] $registers]
    }
  }
}
set depths [lsort -unique -integer [lmap item $gates { lindex $item 1 }]]
# A second pass takes up what the first missed, since a buffer's delay
# depends on the wire that it drives.
foreach depth $depths {
  foreach pass {1 2} {
    foreach item $gates {
      lassign $item gate gate_level registers
      if { $gate_level != $depth } {
        continue
      }
      set delta [expr { $target - [mean_arrival $registers] }]
      set steps [shift_clock_pin [$gate findITerm CLK] $delta]
      utl::info FLW 956 [format "Clock gate %s (depth %d, pass %d, %d registers): %+d buffers for %+.1f ps." \
        [$gate getName] $depth $pass [llength $registers] $steps $delta]
    }
    detailed_placement
    global_route -end_incremental
    refresh_timing
    global_route -start_incremental
  }
}
utl::info FLW 957 "[remove_idle_delay_buffers] idle balance buffers removed."
detailed_placement
global_route -end_incremental
refresh_timing

# CHECK
foreach inst $partitions {
  utl::info FLW 958 [format "Partition %s at %.1f ps." [$inst getName] [partition_arrival $inst]]
}
utl::info FLW 958 [format "Register tree mean %.1f ps." [mean_arrival $tree_registers]]
foreach item $gates {
  set gate [lindex $item 0]
  set registers [registers_below [[$gate findITerm GCLK] getNet]]
  if { [llength $registers] } {
    utl::info FLW 958 [format "Clock gate %s at %.1f ps." [$gate getName] [mean_arrival $registers]]
  }
}

# The estimate from global routes leaves the resizer's list of changed nets
# as it was, and repair at global route then stops on it (EST-0104). A
# placement estimate empties it before the flow routes again.
estimate_parasitics -placement
