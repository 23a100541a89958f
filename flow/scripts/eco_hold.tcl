# HOLD ECO ON THE ROUTED DATABASE
# Run at the fast corner. The flow's sessions load both corners, in which the
# register clock's latency mixes them, so its repair leaves the paths between
# clk and clk_reg alone. Here they are timed as sign-off times them, and the
# slow corner's setup slack comes from eco_slacks.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
eco_load
report_worst_slack -min
utl::info FLW 941 "Before the ECO: [sta::endpoint_violation_count min] hold violations."

set setup [dict create]
set stream [open $::env(ECO_SETUP_SLACKS)]
foreach line [split [read $stream] "\n"] {
  if { [llength $line] == 2 } {
    dict set setup {*}$line
  }
}
close $stream
if { [dict size $setup] == 0 } {
  utl::error FLW 948 "No setup slacks in $::env(ECO_SETUP_SLACKS)."
}

set before [eco_snapshot]
remove_fillers
eco_mend_hold $::env(ECO_HOLD_MARGIN) $setup 2.6 [expr { [info exists ::env(ECO_SCAN_ENABLES)] ? $::env(ECO_SCAN_ENABLES) : 0 }]
eco_route $before
eco_write
