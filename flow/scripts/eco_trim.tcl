# HOLD CELL TRIM ON THE ROUTED DATABASE
# The port budgets refer to the clock's mean arrival, which the register tree
# balance (eco_clock.tcl) moves later, so the pass-through inputs launch later.
# Their hold cells, sized at global route for the old tree, then cost setup at
# SS (262 endpoints down to -35.2 ps on top-final-15b after the balance) while
# the same inputs gained hold at FF. Delay cells on a path under the setup
# margin at the slow corner are taken down a size at a time, each while every path
# through it keeps the hold margin at the fast corner. Both corners are loaded
# in this session: the cells trimmed are on paths of clk alone, whose latency
# is propagated and not generated, so the corners do not mix there.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
if { $::env(CORNERS) != "slow fast" } {
  utl::error FLW 967 "The trim needs CORNERS of slow fast, not $::env(CORNERS)."
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(TOPAZ_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

proc worst_slack { args } {
  set slack 1e9
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr { min($slack, [get_property $path slack]) }]
  }
  return $slack
}

proc smaller_delay_cell { master } {
  if { ![regexp {^HB([2-4])xp67_ASAP7_75t_(\w+)$} $master -> size vt] } {
    return ""
  }
  return "HB[expr { $size - 1 }]xp67_ASAP7_75t_$vt"
}

proc report_corners { when } {
  utl::info FLW 968 [format "%s: setup %.1f ps at the slow corner, hold %.1f ps at the fast corner." $when \
    [worst_slack -path_delay max -corner slow] [worst_slack -path_delay min -corner fast]]
}

report_corners "Before the trim"
set endpoints {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 5000 \
                -endpoint_path_count 1 -sort_by_slack] {
  set capture [get_property $path endpoint_clock]
  if { $capture != "" && [get_full_name $capture] == "clk" } {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
}
utl::info FLW 968 "[llength $endpoints] endpoints on clk under $setup_margin ps of setup at the slow corner."

# TRIM
set before [eco_snapshot]
set kept [dict create]
set trimmed 0
set mended 0
foreach name $endpoints {
  set endpoint [get_pins $name]
  set setup [worst_slack -to $endpoint -path_delay max -corner slow]
  while { $setup < $setup_margin } {
    set path [find_timing_paths -to $endpoint -path_delay max -corner slow]
    set best ""
    set best_delay 0.0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set inst [$pin instance]
      if { $inst != "NULL" && [get_property $pin direction] == "output" && ![dict exists $kept [get_full_name $inst]]
           && [smaller_delay_cell [get_property $inst ref_name]] != "" } {
        set delay [expr { $arrival - $previous }]
        if { $delay > $best_delay } {
          set best $inst
          set best_delay $delay
        }
      }
      set previous $arrival
    }
    if { $best == "" } {
      break
    }
    set inst_name [get_full_name $best]
    set master [get_property $best ref_name]
    replace_cell [get_cells $inst_name] [lindex [get_lib_cells [smaller_delay_cell $master]] 0]
    set output [lindex [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] 0]
    if { [worst_slack -through $output -path_delay min -corner fast] < $margin } {
      replace_cell [get_cells $inst_name] [lindex [get_lib_cells $master] 0]
      dict set kept $inst_name 1
      continue
    }
    incr trimmed
    set setup [worst_slack -to $endpoint -path_delay max -corner slow]
  }
  if { $setup >= $setup_margin } {
    incr mended
  }
}
utl::info FLW 969 "$trimmed delay cells taken down a size, $mended of [llength $endpoints] endpoints have $setup_margin ps of setup at the slow corner."
report_corners "After the trim"
report_check_types -max_slew -violators

if { $trimmed } {
  remove_fillers
  eco_route $before
  eco_write
}
