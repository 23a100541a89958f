source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FLOW_SCRIPTS)/cts_macros.tcl
source $::env(FLOW_SCRIPTS)/cts_report.tcl

# TREE ONLY
# A trial tree with the arguments in CTS_PROBE_ARGS, without repair, to judge
# the balance and the hold misses before a full run.
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_PROBE_ARGS)
attach_sram_clocks
set ::clock_tree_built 1
source $::env(TOPAZ_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
report_clock_arrivals

# HOLD WITH THE SCAN ENABLE FREE
report_worst_slack -min
puts "hold violations (functional): [sta::endpoint_violation_count min]"
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_worst_slack -max
puts "hold violations (scan enable free): [sta::endpoint_violation_count min]"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
write_db $::env(RESULTS_DIR)/4_probe_$::env(RUN_LOG_NAME_STEM).odb
write_sdc $::env(RESULTS_DIR)/4_probe_$::env(RUN_LOG_NAME_STEM).sdc
