source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ROUTE_REPORT_STAGE)
load_design $stage.odb $stage.sdc
source $::env(FLOW_SCRIPTS)/cts_report.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# A routed database is extracted once and the SPEF is read for each corner in
# turn. Read once without a corner, the fast corner's hold came out a few ps
# off sign-off's.
if { [string match 5_* $stage] || [string match 6_* $stage] } {
  if { [string match 5_1* $stage] } {
    estimate_parasitics -global_routing
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/${stage}_report.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  }
} else {
  estimate_parasitics -placement
}

# CELLS
set cells 0
set area 0.0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} } {
    continue
  }
  incr cells
  set area [expr { $area + [$master getWidth] * [$master getHeight] / 1e6 }]
  if { [string match hold* [$inst getName]] } {
    incr buffers
  }
}
utl::info FLW 970 [format "%s: %d cells (taps, fill and macros left out), cell area %.0f um2, %d hold buffers." \
  $stage $cells $area $buffers]

# CLOCK TREE
report_clock_arrivals
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -setup -scenes $corner -digits 1
}

# TIMING
report_worst_slack -max
report_tns
report_worst_slack -min
utl::info FLW 971 "Setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]."
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
