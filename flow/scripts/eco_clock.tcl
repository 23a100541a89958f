# REGISTER TREE BALANCE ECO ON THE ROUTED DATABASE
# The top's balance (clock_rebalance.tcl) sets the register tree's leaves on
# the first global route. Routed and extracted (top-final-14), they spread from
# 603 to 763 ps at SS around a mean of 704 ps, and the six leaves behind one
# long tree net (wire11237) cost 35 ps of setup on the pass-through bus and
# 98 ps of port skew. Each round measures the leaves on the extracted
# parasitics at the slow corner and moves every leaf earlier than the target
# later, by clock buffers at its input. Late leaves stay, since the repair at
# global route has already put hold cells on the inputs that they capture
# (moving them to the mean cost 72 ps of setup there, run top-final-15a). A
# later round may take out buffers of an earlier one. The target is the
# register tree's mean before the first round (ECO_CLOCK_TARGET_FILE).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
eco_load
source $::env(FLOW_SCRIPTS)/cts_report.tcl
source $::env(DESIGN_DIR)/layout.tcl
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::clock_buffer BUFx24_ASAP7_75t_L
set ::clock_parasitics -placement
set ::balance_prefix clkbuf_eco
set ::balance_index 0
while { [$block findInst ${::balance_prefix}_$::balance_index] != "NULL" } {
  incr ::balance_index
}
source $::env(DESIGN_DIR)/clock_procs.tcl
proc removable_clock_buffer { inst } {
  return [string match ${::balance_prefix}_* [$inst getName]]
}
sta::worst_slack -max

# STAGE DELAY
# Median delay of a BUFx24 that drives one other clock buffer beside it.
set stages {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::clock_buffer || ![string match clkbuf_*balance_* [$inst getName]] } {
    continue
  }
  set loads {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 || ![string match clkbuf_*balance_* [[[lindex $loads 0] getInst] getName]] } {
    continue
  }
  set in [get_pins [$inst getName]/A]
  set out [get_pins [$inst getName]/Y]
  lappend stages [expr { [clock_arrival $out max] - [clock_arrival $in max] }]
}
if { [llength $stages] < 10 } {
  utl::error FLW 960 "Only [llength $stages] chained clock buffers to measure a stage on."
}
set stages [lsort -real $stages]
set ::stage_delay [lindex $stages [expr { [llength $stages] / 2 }]]

proc leaf_spread { leaves } {
  set arrivals [lmap leaf $leaves { mean_arrival [lindex $leaf 1] }]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc pass_through_spread { } {
  set arrivals {}
  foreach pin [get_pins {u_pt_stage1.*/CLK u_pt_stage2.*/CLK}] {
    lappend arrivals [clock_arrival $pin max]
  }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  return [format "%d pass-through registers from %.1f to %.1f ps, mean %.1f ps" [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
}

# TARGET
set root [$block findInst clkbuf_regs_0_clk]
set tree_registers [registers_below [[$root getFirstOutput] getNet]]
set target_file $::env(ECO_CLOCK_TARGET_FILE)
if { [file exists $target_file] } {
  set stream [open $target_file]
  set target [string trim [read $stream]]
  close $stream
} else {
  set target [mean_arrival $tree_registers]
  set stream [open $target_file w]
  puts $stream [format %.1f $target]
  close $stream
}
set leaves [register_tree_leaves]
lassign [leaf_spread $leaves] early late
utl::info FLW 961 [format "Register tree at %s: %d leaves from %.1f to %.1f ps, mean %.1f ps, target %.1f ps, stage %.1f ps (median of %d)." \
  $::env(CORNERS) [llength $leaves] $early $late [mean_arrival $tree_registers] $target $::stage_delay [llength $stages]]
utl::info FLW 962 "Before: [pass_through_spread]."

# SHIFTS
# Every leaf is measured before any change, since a change takes the extracted
# parasitics off the nets that it touches, and leaves share input nets.
set shifts {}
foreach leaf $leaves {
  lassign $leaf inst registers
  set arrival [mean_arrival $registers]
  set delta [expr { $target - $arrival }]
  if { abs($delta) > $::stage_delay / 2 } {
    lappend shifts [list $inst $arrival $delta]
  }
}

set before [eco_snapshot]
remove_fillers
set added 0
set removed 0
set moved_nets {}
foreach shift $shifts {
  lassign $shift inst arrival delta
  set iterm [input_iterm $inst]
  set steps [shift_clock_pin $iterm $delta]
  if { $steps > 0 } {
    incr added $steps
  } elseif { $steps < 0 } {
    incr removed [expr { -$steps }]
    lappend moved_nets [[$iterm getNet] getName]
  }
  if { $steps != 0 } {
    utl::info FLW 963 [format "Leaf %s at %.1f ps: %+d buffers for %+.1f ps." [$inst getName] $arrival $steps $delta]
  }
}
set idle [remove_idle_delay_buffers]
if { $idle != $removed } {
  utl::warn FLW 964 "$removed buffers were left out of the leaves' paths, but $idle idle ones were removed."
}
utl::info FLW 965 "$added clock buffers added and $removed removed at $::env(CORNERS)."
eco_route $before $moved_nets
eco_write

# CHECK
read_spef $::env(RESULTS_DIR)/6_final.spef
sta::worst_slack -max
set leaves [register_tree_leaves]
lassign [leaf_spread $leaves] early late
set tree_registers [registers_below [[$root getFirstOutput] getNet]]
utl::info FLW 966 [format "After the round: %d leaves from %.1f to %.1f ps, register tree mean %.1f ps." \
  [llength $leaves] $early $late [mean_arrival $tree_registers]]
utl::info FLW 966 "After the round: [pass_through_spread]."
report_worst_slack -max
report_worst_slack -min
