source $::env(FLOW_SCRIPTS)/cts_report.tcl
attach_sram_clocks
source $::env(FLOW_SCRIPTS)/split_clock_leaves.tcl
merge_spare_leaves
if { [env_var_exists_and_non_empty CTS_LEAF_SPAN] } {
  split_clock_leaves $::env(CTS_LEAF_SPAN)
  split_clock_parents [expr { 3 * $::env(CTS_LEAF_SPAN) }] 12
}
if { [env_var_exists_and_non_empty CTS_BALANCE_TCL] } {
  source $::env(CTS_BALANCE_TCL)
}
source $::env(FLOW_SCRIPTS)/cts_scan_order.tcl

# PORT BUDGETS AFTER THE TREE
# The SDC counts port delays from the register nearest the mean clock arrival,
# which exists only now. That register is chosen when the SDC is read, so the
# wires are estimated first. Read before them, the choice was 45 ps early at
# the slow corner.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(TOPAZ_SDC)

# SCAN ENABLE FREE
# The functional SDC holds scan_en at 0. Under that constant the placer left its
# 6,800-load net unbuffered (33 ns slew) and the shift paths count for nothing,
# so the flow frees it here. Repair then buffers the net and fixes hold on the
# shift and functional paths in one pass.
unset_case_analysis [get_ports scan_en]
# scan_en changes only between shift and capture under the 10 ns test clock,
# whose setup the shift mode checks. At 1 GHz its setup is no requirement.
set_false_path -setup -from [get_ports scan_en]
if { [env_var_exists_and_non_empty FLOW_EXCEPTIONS_TCL] } {
  source $::env(FLOW_EXCEPTIONS_TCL)
}
estimate_parasitics -placement

# TREE BEFORE REPAIR
report_clock_arrivals
report_worst_slack -max
report_worst_slack -min
utl::info FLW 962 "Hold violations before repair: [sta::endpoint_violation_count min]"

# REPAIR
# Hold repair may take the HB delay cells, which the platform bars with every
# *xp* cell. One HB4 gives the 30 ps at the fast corner that takes three BUFx2,
# and with BUFx2 alone 3,205 hold buffers crowded the bank interface's strip
# until global routing overflowed there.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_design_helper
repair_timing_helper
source $::env(FLOW_SCRIPTS)/hold_mend.tcl
mend_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_arrivals
report_worst_slack -max
report_tns
report_worst_slack -min
utl::info FLW 963 "Hold violations after repair: [sta::endpoint_violation_count min]"
