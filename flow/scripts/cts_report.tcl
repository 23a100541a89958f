# CLOCK ARRIVAL BY GROUP
# Registers behind a clock gate, ungated registers and SRAM clock pins, each
# with the earliest and latest rising clock arrival over the corners (ps): the late
# figure is the slow corner's, the early one the fast corner's.
proc gated_registers { } {
  set gated {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set output [$inst findITerm GCLK]
    if { $output == "NULL" } {
      continue
    }
    set queue [list [$output getNet]]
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
        set sink [$iterm getInst]
        set cell [sta::find_liberty_cell [[$sink getMaster] getName]]
        if { $cell != "NULL" && ([$cell is_buffer] || [$cell is_inverter]) } {
          if { [$sink getFirstOutput] != "NULL" } {
            lappend queue [[$sink getFirstOutput] getNet]
          }
        } else {
          dict set gated [$sink getName] 1
        }
      }
    }
  }
  return $gated
}

proc clock_arrival { pin min_max } {
  set worst ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if { $path != "NULL" } {
      set worst [expr { [$path arrival] * 1e12 }]
    }
  }
  return $worst
}

proc report_clock_arrivals { } {
  sta::worst_slack -max
  set gated [gated_registers]
  set groups [dict create gated {} ungated {} sram {}]
  set pins [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
          lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  foreach pin [lsort -unique $pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set late [clock_arrival $pin max]
    set early [clock_arrival $pin min]
    if { $late == "" } {
      continue
    }
    if { [[$inst getMaster] isBlock] } {
      dict lappend groups sram [list $early $late]
    } elseif { [dict exists $gated [$inst getName]] } {
      dict lappend groups gated [list $early $late]
    } else {
      dict lappend groups ungated [list $early $late]
    }
  }
  puts [format "%-8s %6s | %-23s | %-23s" group pins "early: min mean max" "late: min mean max"]
  dict for {name values} $groups {
    if { ![llength $values] } {
      continue
    }
    set early [lmap value $values { lindex $value 0 }]
    set late [lmap value $values { lindex $value 1 }]
    puts [format "%-8s %6d | %7.1f %7.1f %7.1f | %7.1f %7.1f %7.1f" $name [llength $values] \
      [tcl::mathfunc::min {*}$early] [expr { [tcl::mathop::+ {*}$early] / [llength $early] }] [tcl::mathfunc::max {*}$early] \
      [tcl::mathfunc::min {*}$late] [expr { [tcl::mathop::+ {*}$late] / [llength $late] }] [tcl::mathfunc::max {*}$late]]
  }
  report_clock_latency -digits 1
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
}
