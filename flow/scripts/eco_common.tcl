# Shared steps of the ECOs on the routed database: one corner loaded with the
# level's own SDC, edits, legalization of the new cells only, and routing of
# the nets that changed with the rest standing.

proc eco_load { } {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/6_final.odb
  if { [llength $::env(CORNERS)] != 1 } {
    utl::error FLW 940 "An ECO runs one corner a session, not $::env(CORNERS)."
  }
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
  set sdc [expr { [env_var_exists_and_non_empty ECO_SDC] ? $::env(ECO_SDC) : $::env(TOPAZ_SDC) }]
  if { [env_var_exists_and_non_empty ECO_FREE_PORTS] } {
    eco_source_free $sdc [get_ports $::env(ECO_FREE_PORTS)]
  } else {
    source $sdc
  }
  set_propagated_clock [all_clocks]
}

# FREE PORTS
# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1, so
# in the test modes the register clock's flops (test_mode on the register clock
# gate) and the flops behind the enable gates (scan_en) go untimed here while
# sign-off times them. The SDC is read with case analysis on these ports left
# out, so that they are timed and the budgets take sign-off's reference
# register, which is chosen while the SDC is read. On top-final-15d the mean
# at FF was 449.0 ps with them untimed, and sign-off's reference register sat
# at 415.5 ps. Paths that the case analysis would remove are timed as well,
# which only adds endpoints.
# The case analysis left out is kept in ::eco_free_cases (value and ports).
proc eco_source_free { sdc ports } {
  set ::eco_free_ports $ports
  set ::eco_free_cases {}
  rename ::set_case_analysis ::eco_set_case_analysis
  proc ::set_case_analysis { value objects } {
    set kept {}
    set freed {}
    foreach object $objects {
      if { [lsearch -exact $::eco_free_ports $object] < 0 } {
        lappend kept $object
      } else {
        lappend freed $object
      }
    }
    if { [llength $kept] } {
      ::eco_set_case_analysis $value $kept
    }
    if { [llength $freed] } {
      lappend ::eco_free_cases $value $freed
    }
  }
  set status [catch { uplevel #0 [list source $sdc] } result options]
  rename ::set_case_analysis {}
  rename ::eco_set_case_analysis ::set_case_analysis
  if { $status } {
    return -options $options $result
  }
  utl::info FLW 953 "$sdc read without case analysis on [llength $ports] ports."
}

proc eco_snapshot { } {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $before
}

proc eco_input_pin { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return [expr { [llength $pins] == 1 ? $pins : "" }]
}

# HOLD MENDING
# HB4 gives about 30 ps at the fast corner and 2.6 times that at the slow one.
# Each round puts one cell, sized to the missing slack, in front of every
# register input or output still under the margin: a scan input always, since
# its delay costs only shift-mode slack at 10 ns, a data input or an output
# while the setup slack (a dict of pin and slack, or the session's own where
# the dict is empty) carries all the cells that it has taken. An output takes
# the cells at the input of its port buffer. Scan enable pins are left alone
# unless scan_enables is 1; they are then mended as scan inputs are, since
# scan_en changes only between shift and capture, where the budget is the
# shift clock's.
proc eco_mend_hold { margin setup factor { scan_enables 0 } } {
  set block [ord::get_db_block]
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  set index 0
  while { [$block findInst eco_hold_$index] != "NULL" } {
    incr index
  }
  set spent [dict create]
  set refused [dict create]
  set skipped [dict create]
  set total 0
  for { set round 0 } { $round < 6 } { incr round } {
    set inserted 0
    # Paths go stale once a cell is inserted, so the endpoints are read first.
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 \
                    -endpoint_path_count 1 -sort_by_slack] {
      lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    foreach endpoint $endpoints {
      lassign $endpoint name hold
      # Scan enables are held by case analysis in every mode of sign-off, and
      # show only in a session that frees scan_en, where the flat timing check
      # times them too.
      if { [string match */SE $name] && !$scan_enables } {
        dict set skipped $name $hold
        continue
      }
      set need [expr { $margin - $hold }]
      set step [expr { min($need, 30.0) }]
      set used [expr { [dict exists $spent $name] ? [dict get $spent $name] : 0.0 }]
      set bterm [$block findBTerm $name]
      if { $bterm != "NULL" } {
        set object [get_ports $name]
        set driver [[$bterm getNet] getFirstOutput]
        set pin [expr { $driver == "NULL" ? "" : [eco_input_pin [$driver getInst]] }]
      } else {
        set object [get_pins -quiet $name]
        set pin $object
      }
      if { $pin == "" } {
        dict set refused $name $hold
        continue
      }
      if { ![string match */SI $name] && ![string match */SE $name] } {
        if { [dict size $setup] } {
          set slack [expr { [dict exists $setup $name] ? [dict get $setup $name] : -1e9 }]
        } else {
          set slack [get_property $object slack_max]
          set used 0.0
        }
        if { ![string is double -strict $slack] || $slack < $factor * ($used + $step) + 10 } {
          dict set refused $name $hold
          continue
        }
      }
      if { $need <= 8 } {
        set cell HB1xp67_ASAP7_75t_R
      } elseif { $need <= 16 } {
        set cell HB2xp67_ASAP7_75t_R
      } elseif { $need <= 24 } {
        set cell HB3xp67_ASAP7_75t_R
      } else {
        set cell HB4xp67_ASAP7_75t_R
      }
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
      dict set spent $name [expr { $used + $step }]
      incr index
      incr inserted
    }
    utl::info FLW 942 "Round $round: $inserted delay cells in front of register inputs and outputs."
    incr total $inserted
    if { $inserted == 0 } {
      break
    }
  }
  if { [dict size $skipped] } {
    utl::info FLW 954 "[dict size $skipped] scan enable pins under the margin left alone."
  }
  dict for {name slack} $refused {
    utl::warn FLW 943 [format "%s: hold %.1f ps, without the setup slack for another delay cell." $name $slack]
  }
  return $total
}

# LEGALIZATION AND ROUTING
# Only the new and resized cells may move. The nets whose pins changed or
# moved lose their wires, and the router adds them to the routing that stands.
# extra_nets names nets whose loads changed without any cell changing (a pin
# moved to another net).
proc eco_route { before { extra_nets {} } } {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName]
         && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name]
         && [dict get $before $name] == [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $extra_nets {
    set net [$block findNet $name]
    if { $net != "NULL" } {
      dict set touched $name $net
    }
  }
  set unrouted 0
  dict for {name net} $touched {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  utl::info FLW 944 "[dict size $touched] nets changed, $unrouted of them lose their wires."
  if { [dict size $touched] } {
    source $::env(FASTROUTE_TCL)
    pin_access
    # Global routing only guides the changed nets here, among the wires that
    # stand. With 171 new buffers in the channel under the distributor its
    # passes went on for 50 rounds (run top-final-14), so the detailed router
    # takes any overflow that is left after ten.
    global_route -congestion_iterations 10 -allow_congestion -verbose
    # Markers left after 20 passes stood through all 64 in runs top-final-14
    # and 15b (two M3 spacings at the distributor's edge), and eco_reroute.tcl
    # clears them, so the passes stop there.
    set_thread_count $::env(NUM_CORES)
    detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_NAME)_drc.rpt -droute_end_iter 20 -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# RESULT
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
proc eco_write { } {
  orfs_write_db $::env(RESULTS_DIR)/6_final.odb
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $::env(RESULTS_DIR)/6_final.def
  write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_final.spef
  report_worst_slack -min
  report_worst_slack -max
  utl::info FLW 945 "After the ECO: [sta::endpoint_violation_count min] hold violations, [sta::endpoint_violation_count max] setup violations."
}

# SLEW MENDING
# Repair at global route leaves some routed nets over the limit (the routes
# come out longer and more resistive than their estimate), and repair_design
# on the routed database finds nothing, since it times its own placement
# estimate. Here the violations are read from the extracted parasitics. A
# buffer or inverter that drives such a net takes a stronger size, and any
# other driver (a partition pin, a port, a gate) gets a strong buffer beside
# it for all the loads. Clock nets are left to the tree's own balance.
proc eco_strongest { master } {
  if { ![regexp {^(BUF|INV)x([0-9]+)f?_ASAP7_75t_([LRS]+)$} $master -> kind drive vt] } {
    return ""
  }
  set stronger [expr { $kind == "BUF" ? "BUFx12f" : "INVx11" }]
  return [expr { $drive < 11 ? "${stronger}_ASAP7_75t_$vt" : "" }]
}

proc eco_is_clock_net { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return 0
  }
  set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  return [expr { $pin != "" && [get_property $pin clocks] != "" }]
}

proc eco_mend_slew { fraction cell_limit block_limit } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  while { [$block findInst eco_slew_$index] != "NULL" } {
    incr index
  }
  set flagged {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set limit [expr { [[$inst getMaster] isBlock] ? $block_limit : $cell_limit }]
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if { $pin == "" } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { [string is double -strict $slew] && $slew > $fraction * $limit } {
        set worst [expr { max($worst, $slew / $limit) }]
      }
    }
    if { $worst > 0 } {
      lappend flagged [list $net $worst]
    }
  }
  set resized 0
  set buffered 0
  set skipped 0
  foreach entry $flagged {
    lassign $entry net ratio
    if { [eco_is_clock_net $net] } {
      utl::warn FLW 946 [format "%s: clock net at %.0f%% of its slew limit, left alone." [$net getName] [expr { 100 * $ratio }]]
      incr skipped
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver != "NULL" } {
      set inst [$driver getInst]
      set stronger [eco_strongest [[$inst getMaster] getName]]
      if { $stronger != "" } {
        replace_cell [get_cells [$inst getName]] [get_lib_cells $stronger]
        incr resized
        continue
      }
      set box [$driver getBBox]
    } else {
      set bterms [$net getBTerms]
      if { [llength $bterms] != 1 } {
        incr skipped
        continue
      }
      set box [[lindex $bterms 0] getBBox]
    }
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name eco_slew_$index -net_name eco_slew_net_$index
    incr index
    incr buffered
  }
  utl::info FLW 947 "[llength $flagged] nets over [expr { round(100 * $fraction) }]% of their slew limit: $resized drivers resized, $buffered buffered at their driver, $skipped left."
  return [expr { $resized + $buffered }]
}
