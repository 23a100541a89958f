source $::env(DESIGN_DIR)/layout.tcl
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
lassign [partition_instances $block] slices dist
set partitions [concat $slices [list $dist]]
set ::clock_buffer BUFx24_ASAP7_75t_L
set ::stage_delay 25.0
set ::clock_parasitics -placement
set ::balance_prefix clkbuf_balance
source $::env(DESIGN_DIR)/clock_procs.tcl

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# REGISTER TREE ABOVE THE LEAVES
# The tree builder put the register tree's upper buffers in the channels
# between the slices at mid height, so their nets crossed a slice, where M6 is
# the only horizontal layer and the pass-through bus fills it. Global routing
# then took them around the slice (a 90 um net grew to 263 um) and the fast
# corner missed hold by 166 ps into the completion adder (run top-final-9).
# Those buffers move to the channel under the distributor, which runs the
# width of the slices and has M2, M4 and M6, and the balance below measures
# them there.
set slice_top 0
foreach inst $slices {
  set slice_top [tcl::mathfunc::max $slice_top [[$inst getBBox] yMax]]
}
set channel_y [expr { ($slice_top + [[$dist getBBox] yMin]) / 2 }]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match clkbuf_*_clk_regs $name] || [string match clkbuf_leaf_* $name] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $y < $slice_top } {
    $inst setLocation $x [expr { $channel_y - [[$inst getMaster] getHeight] / 2 }]
    incr moved
  }
}
utl::info FLW 964 "$moved register tree buffers moved to the channel under the distributor."

# PARTITION CLOCK PINS
# The tree builder drives the partitions' clock pins straight from its leaf
# nets, which the router takes on M2 and M3: u_slice1's pin got 136 ps of wire
# at both corners. Each pin gets a buffer just outside the partition's edge, so
# the long nets become trunk nets on M4 and above.
foreach inst $partitions {
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set box [$inst getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $::dbu }]
  if { [$pin_box yMax] >= [$box yMax] } {
    set y [expr { [$box yMax] / double($::dbu) + 1.0 }]
  } else {
    set y [expr { [$box yMin] / double($::dbu) - 1.0 }]
  }
  set name [$inst getName]
  insert_buffer -buffer_cell $::clock_buffer -load_pins [get_pins $name/clk] -location [list $x $y] \
    -buffer_name clkbuf_partition_$name -net_name clknet_partition_$name
}

set_propagated_clock [all_clocks]

set ::balance_index 0

# TARGET
# The latest partition's port registers set the target, since a partition's
# branch can only be made later.
refresh_timing
set target 0.0
foreach inst $partitions {
  set arrival [partition_arrival $inst]
  utl::info FLW 977 [format "Partition %s: clock pin and view latency %.1f ps." [$inst getName] $arrival]
  set target [tcl::mathfunc::max $target $arrival]
}
foreach inst $partitions {
  set delta [expr { $target - [partition_arrival $inst] }]
  set steps [shift_clock_pin [[pin_buffer $inst] findITerm A] $delta]
  utl::info FLW 978 [format "Partition %s: %+d buffers for %+.1f ps." [$inst getName] $steps $delta]
}

# REGISTER TREE
refresh_timing
set root [$block findInst clkbuf_regs_0_clk]
if { $root == "NULL" } {
  utl::error FLW 979 "No root buffer of the register tree (clkbuf_regs_0_clk)."
}
set registers [registers_below [[$root getFirstOutput] getNet]]
set delta [expr { $target - [mean_arrival $registers] }]
set steps [shift_clock_pin [$root findITerm A] $delta]
utl::info FLW 980 [format "Register tree (%d registers): %+d buffers for %+.1f ps." \
  [llength $registers] $steps $delta]

# CLOCK GATES
# Upstream gates first, each against the target measured afresh.
refresh_timing
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates [list $inst [clock_arrival [get_pins [$inst getName]/CLK] max]]
  }
}
foreach item [lsort -real -index 1 $gates] {
  set gate [lindex $item 0]
  set registers [registers_below [[$gate findITerm GCLK] getNet]]
  if { [llength $registers] == 0 } {
    continue
  }
  refresh_timing
  set delta [expr { $target - [mean_arrival $registers] }]
  set steps [shift_clock_pin [$gate findITerm CLK] $delta]
  utl::info FLW 981 [format "Clock gate %s (%d registers): %+d buffers for %+.1f ps." \
    [$gate getName] [llength $registers] $steps $delta]
}
utl::info FLW 982 "[remove_idle_delay_buffers] delay buffers left without loads removed."
