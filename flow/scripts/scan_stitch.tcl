source $::env(FLOW_SCRIPTS)/spare_util.tcl
source $::env(FLOW_SCRIPTS)/macro_util.tcl

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set column $::env(SCAN_COLUMN_WIDTH)

# ORDER BY LOCATION
# The flops are cut into equal horizontal bands, one a chain. Each chain runs
# east through the lower half of its band and back west through the upper half,
# in narrow columns taken up and down in turn, so that both its ends lie on the
# west side, where the scan ports are.
proc snake { flops east column } {
  set keyed {}
  foreach item $flops {
    lassign $item inst x y
    set lane [expr { int(($east ? $x : -$x) / $column) }]
    set key [expr { $lane % 2 ? -$y : $y }]
    lappend keyed [list $lane $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set flops [lsort -real -index 2 $flops]
set count [llength $flops]

proc output_net { block inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# STITCHING
set ends {}
# The chain list is written for the shift simulation. Every SDFH stage inverts
# (QN is the inverse of SI), so a bit arrives inverted after an odd length.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain position instance"
for { set k 0 } { $k < $chains } { incr k } {
  set band [lrange $flops [expr { $k * $count / $chains }] [expr { ($k + 1) * $count / $chains - 1 }]]
  set half [expr { [llength $band] / 2 }]
  set chain [concat [snake [lrange $band 0 [expr { $half - 1 }]] 1 $column] \
    [snake [lrange $band $half end] 0 $column]]

  # A chain never ends on a synchronizer's first stage.
  set last [expr { [llength $chain] - 1 }]
  while { $last > 0 && [string match $::env(SYNC_FIRST_STAGE) [[lindex $chain $last] getName]] } {
    set chain [lreplace $chain $last-1 $last [lindex $chain $last] [lindex $chain $last-1]]
    incr last -1
  }

  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
    puts $report "$k $position [$inst getName]"
    incr position
  }

  # The port gets a buffer of its own, since the port buffers were placed
  # before the stitch and sign-off wants one at every output that switches.
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set old [$scan_out getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_out_net_$k"]
  [$buffer findITerm Y] connect $net
  lassign [[lindex $chain end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $scan_out disconnect
  $scan_out connect $net
  if { $old != "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1 } {
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
  }
  utl::info FLW 941 "Scan chain $k: [llength $chain] flops, [$scan_in getName] to [$scan_out getName]."
  lappend ends [list [$scan_in getName] [lindex [centre [lindex $chain 0]] 1]]
  lappend ends [list [$scan_out getName] [lindex [centre [lindex $chain end]] 1]]
}
close $report

# SCAN PORTS
# Each port moves along the west edge to the M4 track nearest its chain end
# that lies in the span no macro blocks and keeps four tracks from every other pin.
lassign [split [free_span $block left] -] low high
set dbu [$block getDbUnitsPerMicron]
set edge [expr { [[$block getDieArea] xMin] / double($dbu) }]
set moving [lmap item $ends { lindex $item 0 }]
set taken {}
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if { [$box xMin] == [[$block getDieArea] xMin] && [lsearch -exact $moving [$bterm getName]] < 0 } {
    lappend taken [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  }
}
foreach item $ends {
  lassign $item name wanted
  set track [expr { round(([tcl::mathfunc::max $low [tcl::mathfunc::min $high $wanted]] - 0.012) / 0.048) }]
  set clear 0
  set steps [expr { 2 * int(($high - $low) / 0.048) + 2 }]
  for { set step 0 } { $step < $steps } { incr step } {
    set height [expr { 0.012 + 0.048 * ($track + ($step % 2 ? ($step + 1) / 2 : -$step / 2)) }]
    if { $height < $low || $height > $high } {
      continue
    }
    set clear 1
    foreach other $taken {
      if { abs($other - $height) < 0.19 } {
        set clear 0
        break
      }
    }
    if { $clear } {
      break
    }
  }
  if { !$clear } {
    utl::error FLW 967 "No free M4 track on the west edge for $name."
  }
  lappend taken $height
  place_pin -pin_name $name -layer $::env(IO_PLACER_H) -pin_size {0.084 0.024} \
    -location [list $edge $height] -force_to_die_boundary
}
