source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_SCRIPTS)/spare_util.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}
proc fail { message } {
  global failures
  lappend failures $message
}
proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# OUTLINE
set width [um [expr { [$die xMax] - [$die xMin] }]]
set height [um [expr { [$die yMax] - [$die yMin] }]]
if { $width / $height < 1.8 || $width / $height > 2.2 } {
  fail [format "outline %.1f x %.1f um is not about 2:1" $width $height]
}

# PARTITIONS AND CHANNELS
# Slices in one row, R0 and fixed, the distributor above them, and no channel
# between two partitions wider than the specification's 12 um.
set slices {}
set dist ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni {topaz_slice topaz_dist} } {
    continue
  }
  if { [$inst getOrient] != "R0" || [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    fail "partition [$inst getName] is [$inst getOrient] and [$inst getPlacementStatus]"
  }
  if { $master == "topaz_slice" } {
    lappend slices [list [um [[$inst getBBox] xMin]] $inst]
  } else {
    set dist $inst
  }
}
if { [llength $slices] != 4 || $dist == "" } {
  fail "the top holds [llength $slices] slices and [expr { $dist != "" }] distributor"
} else {
  set slices [lmap item [lsort -real -index 0 $slices] { lindex $item 1 }]
  for { set i 1 } { $i < 4 } { incr i } {
    set west [[lindex $slices $i-1] getBBox]
    set east [[lindex $slices $i] getBBox]
    set channel [um [expr { [$east xMin] - [$west xMax] }]]
    if { $channel < 0 || $channel > 12.0 || [$east yMin] != [$west yMin] } {
      fail [format "slices %s and %s are not in a row %.2f um apart" \
        [[lindex $slices $i-1] getName] [[lindex $slices $i] getName] $channel]
    }
  }
  set channel [um [expr { [[$dist getBBox] yMin] - [[[lindex $slices 0] getBBox] yMax] }]]
  if { $channel < 0 || $channel > 12.0 } {
    fail [format "the distributor stands %.2f um above the slices" $channel]
  }
}

# PORT SIDES AND LAYERS
set sides {
  bk* bottom upd_* top cpl_* top clk top rst_n top
  axil_* left clk_reg_en left scan_* left test_mode left pt_in* left pt_out* right
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set edge [expr { [$box yMax] == [$die yMax] ? "top" : [$box yMin] == [$die yMin] ? "bottom"
    : [$box xMin] == [$die xMin] ? "left" : [$box xMax] == [$die xMax] ? "right" : "inside" }]
  set wanted ""
  foreach {pattern side} $sides {
    if { [string match $pattern [$bterm getName]] } {
      set wanted $side
      break
    }
  }
  set wanted_layer [lindex $::env(PIN_LAYERS) [expr { $wanted in {top bottom} }]]
  if { $wanted == "" || $edge != $wanted || $layer != $wanted_layer } {
    fail "port [$bterm getName] is on $edge/$layer, wanted $wanted/$wanted_layer"
  }
}

# REGIONS
foreach group [$block getGroups] {
  set region [$group getRegion]
  if { $region == "NULL" } {
    continue
  }
  set boxes [$region getBoundaries]
  set outside 0
  foreach inst [$group getInsts] {
    set cell [$inst getBBox]
    set inside 0
    foreach box $boxes {
      if { [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]
        && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax] } {
        set inside 1
      }
    }
    if { !$inside } {
      incr outside
    }
  }
  if { $outside } {
    fail "$outside cells of region [$group getName] lie outside it"
  }
}

# SPARES
set cells [standard_cells $block]
set spares [llength [lsearch -all [lmap inst $cells { $inst getName }] spare_*]]
set share [expr { 100.0 * $spares / [llength $cells] }]
if { $share < 2.0 } {
  fail [format "spares are %.2f%% of the top's %d instances" $share [llength $cells]]
}

# SCAN CHAINS
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst $cells {
  set master [$inst getMaster]
  if { [string match SDFH* [$master getName]] } {
    incr flops
    if { [[$inst findITerm SE] getNet] != $scan_enable } {
      fail "scan flop [$inst getName] has SE off scan_en"
    }
  } elseif { [$master isSequential] && ![string match ICG* [$master getName]] } {
    fail "flop [$inst getName] ([$master getName]) is not a scan flop"
  }
}

# The chains cross the die between the pass-through stages, so repair puts
# buffers on their long hops: each hop is followed through buffers and
# inverters to the next scan input or the scan port.
proc next_on_chain { net port } {
  set nets [list $net]
  set seen {}
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    if { [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0 } {
      return $port
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] == "SI" } {
        return $inst
      }
      if { [$iterm isInputSignal] && [regexp {^(BUF|INV)} $master] && ![string match spare_* [$inst getName]] } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

set stitched 0
for { set k 0 } { $k < $::env(SCAN_CHAINS) } { incr k } {
  set next [next_on_chain [[$block findBTerm "scan_in\[$k\]"] getNet] "scan_out\[$k\]"]
  set length 0
  while { $next != "" && $next != "scan_out\[$k\]" && $length <= $flops } {
    incr length
    set next [next_on_chain [[$next findITerm QN] getNet] "scan_out\[$k\]"]
  }
  if { $next != "scan_out\[$k\]" } {
    fail "scan chain $k breaks after $length flops"
  }
  incr stitched $length
}
if { $stitched != $flops } {
  fail "the chains hold $stitched of $flops scan flops"
}

# LAYERS
if { $::env(MAX_ROUTING_LAYER) != "M7" } {
  fail "the top routes up to $::env(MAX_ROUTING_LAYER), not M7"
}
set top_level [[[[ord::get_db] getTech] findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level } {
        fail "supply wire of [$net getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

foreach failure $failures {
  utl::warn FLW 960 $failure
}
if { [llength $failures] } {
  utl::error FLW 961 "[llength $failures] top floorplan checks failed."
}
utl::info FLW 962 [format "Top checks passed: %.1f x %.1f um, 4 slices and the distributor, %d ports, %d regions, %d spares (%.2f%%), %d scan flops in %d chains." \
  $width $height [llength [$block getBTerms]] [llength [$block getGroups]] $spares $share $flops $::env(SCAN_CHAINS)]
