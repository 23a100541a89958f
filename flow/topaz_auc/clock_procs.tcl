# Arrivals are read only after a full search.
proc refresh_timing { } {
  estimate_parasitics $::clock_parasitics
  sta::worst_slack -max
}

# PARTITION LATENCY
# The middle of each view's clock tree path at the slow corner, the earliest
# and latest sink of the partition's own tree.
proc view_latency { master } {
  foreach file $::env(SLOW_LIB_FILES) {
    if { [file tail $file] != "${master}_slow.lib" } {
      continue
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    set values {}
    foreach kind {min max} {
      if { ![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)" \
               $text match value] } {
        utl::error FLW 975 "No ${kind}_clock_tree_path in $file."
      }
      lappend values $value
    }
    return [expr { ([lindex $values 0] + [lindex $values 1]) / 2.0 }]
  }
  utl::error FLW 976 "No slow view of $master in SLOW_LIB_FILES."
}

proc pin_buffer { inst } {
  return [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
}

# The timer gives no arrival at a hardened block's clock pin, so the buffer
# next to it stands in.
proc partition_arrival { inst } {
  set pin [get_pins [[pin_buffer $inst] getName]/Y]
  return [expr { [clock_arrival $pin max] + [view_latency [[$inst getMaster] getName]] }]
}

# Registers that the net reaches through buffers and inverters.
proc registers_below { net } {
  set registers {}
  set queue [list $net]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set cell [sta::find_liberty_cell $master]
      if { $cell != "NULL" && ([$cell is_buffer] || [$cell is_inverter]) } {
        lappend queue [[$inst getFirstOutput] getNet]
      } elseif { [string match *DFF* $master] || [string match SDFH* $master] } {
        if { ![string match spare_* [$inst getName]] } {
          lappend registers [get_pins [$inst getName]/CLK]
        }
      }
    }
  }
  return $registers
}

# The register tree's leaves that clock registers, each with its registers.
proc register_tree_leaves { } {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match clkbuf_leaf_*_clk_regs [$inst getName]] } {
      set registers [registers_below [[$inst getFirstOutput] getNet]]
      if { [llength $registers] } {
        lappend leaves [list $inst $registers]
      }
    }
  }
  return $leaves
}

proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [clock_arrival $pin max] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# A clock pin moves later by whole buffers, or earlier by leaving out delay
# buffers of the tree builder's chains, or the balance's own, ahead of it.
proc removable_clock_buffer { inst } {
  set name [$inst getName]
  return [expr { [string match delaybuf_* $name] || [string match clkbuf_balance_* $name]
    || [string match clkbuf_rebalance_* $name] }]
}

proc shift_clock_pin { iterm delta } {
  set steps [expr { int(round(abs($delta) / $::stage_delay)) }]
  if { $steps == 0 } {
    return 0
  }
  set inst [$iterm getInst]
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  if { $delta > 0 } {
    lassign [$inst getLocation] x y
    for { set step 0 } { $step < $steps } { incr step } {
      insert_buffer -buffer_cell $::clock_buffer -load_pins [get_pins $pin_name] \
        -location [list [expr { $x / double($::dbu) }] [expr { $y / double($::dbu) }]] \
        -buffer_name ${::balance_prefix}_$::balance_index -net_name clknet_${::balance_prefix}_$::balance_index
      incr ::balance_index
    }
    return $steps
  }
  set net [$iterm getNet]
  set removed 0
  while { $removed < $steps } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![removable_clock_buffer [$driver getInst]] } {
      break
    }
    foreach term [[$driver getInst] getITerms] {
      if { [$term isInputSignal] } {
        set net [$term getNet]
      }
    }
    incr removed
  }
  if { $removed } {
    $iterm disconnect
    $iterm connect $net
  }
  return [expr { -$removed }]
}

proc remove_idle_delay_buffers { } {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while { $again } {
    set again 0
    foreach inst [$block getInsts] {
      if { ![removable_clock_buffer $inst] } {
        continue
      }
      set out [[$inst getFirstOutput] getNet]
      set loads 0
      foreach term [$out getITerms] {
        if { [$term isInputSignal] } {
          incr loads
        }
      }
      if { $loads == 0 && [llength [$out getBTerms]] == 0 } {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr removed
        set again 1
      }
    }
  }
  return $removed
}
