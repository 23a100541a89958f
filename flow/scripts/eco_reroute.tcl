# ROUTER MARKERS LEFT BY AN ECO
# The nets that the last ECO session's router report names lose their wires
# and are routed again among the rest. Two M3 spacing markers between a new
# buffer's net and the distributor's edge stood through 64 passes of the
# detailed router in run top-final-14, which only repairs around the wires
# that it has.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
eco_load
set block [ord::get_db_block]

set file [open $::env(ECO_DRC_REPORT)]
set report [read $file]
close $file
set unrouted 0
foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
  set net [$block findNet [string map {\\ ""} $name]]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
if { $unrouted == 0 } {
  utl::error FLW 948 "No routed net is named in $::env(ECO_DRC_REPORT)."
}
utl::info FLW 948 "$unrouted nets named by the router's markers lose their wires."

source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_iterations 10 -allow_congestion -verbose
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_NAME)_drc.rpt -droute_end_iter 64 -verbose 1
eco_write
