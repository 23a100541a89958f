set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOP SWAP
# SDFH has extra pins, so swapMaster refuses it: each flop is rebuilt under its
# own name. SDFH stores the inverse of its input like DFFHQN, so QN keeps its
# function. SI stays open until the chains are stitched after global placement.
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    if { [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] } {
      lappend unscanned "[$inst getName] ([$master getName])"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 901 "Scan swap: $swapped flops replaced by SDFH, [llength $unscanned] sequential cells left."
foreach item $unscanned {
  utl::warn FLW 902 "Not scanned: $item"
}
