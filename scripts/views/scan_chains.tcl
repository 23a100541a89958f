read_db $::env(CHAIN_DB)
set block [ord::get_db_block]

# The chains are traced on the database itself, so the list holds for a metal
# ECO that renames flops in place. A chain hop may pass buffers, inverters and
# hold delay cells.
proc is_scan_flop { inst } {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc next_in_chain { net } {
  set queue [list $net]
  set seen {}
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_scan_flop $inst] && [[$iterm getMTerm] getName] == "SI" } {
        return $inst
      }
      if { [is_repeater $inst] } {
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  return ""
}

# CHAINS
# A scan_in pin that reaches no flop of this level feeds a partition's chain
# and has no entry here.
set list [open $::env(CHAIN_LIST) w]
puts $list "chain position instance"
set flops 0
set total 0
foreach inst [$block getInsts] {
  incr total [is_scan_flop $inst]
}
for { set k 0 } { [$block findBTerm "scan_in\[$k\]"] != "NULL" } { incr k } {
  set inst [next_in_chain [[$block findBTerm "scan_in\[$k\]"] getNet]]
  set position 0
  while { $inst != "" } {
    puts $list "$k $position [$inst getName]"
    incr position
    if { $position > $total } {
      utl::error FLW 988 "Scan chain $k of [$block getName] does not end."
    }
    set inst [next_in_chain [[$inst findITerm QN] getNet]]
  }
  incr flops $position
}
close $list

if { $flops != $total } {
  utl::error FLW 989 "[$block getName]: $flops scan flops on the chains, $total in the design."
}
utl::info FLW 987 "[$block getName]: $flops scan flops on $k scan inputs in $::env(CHAIN_LIST)."
