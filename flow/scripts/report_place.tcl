source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]

# CELLS AND THRESHOLD VOLTAGES
set cells 0
set area 0.0
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] == "CORE_WELLTAP" } {
    continue
  }
  incr cells
  set area [expr { $area + [$master getWidth] * [$master getHeight] / 1e6 }]
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  dict incr flavours $flavour
}
set slvt [expr { [dict exists $flavours SL] ? [dict get $flavours SL] : 0 }]
utl::info FLW 970 [format "Placed cells %d (taps and macros left out), cell area %.0f um2, SLVT %.1f%% %s" \
  $cells $area [expr { 100.0 * $slvt / $cells }] $flavours]

# WORST PATHS AT THE SLOW CORNER
report_tns
report_wns
report_checks -path_delay max -corner slow -group_path_count 12 -endpoint_path_count 1 \
  -fields {fanout cap slew} -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1

# CONGESTION
# A trial global route on the placed cells only gives the congestion map; the
# flow routes for real after the clock tree.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt -verbose
