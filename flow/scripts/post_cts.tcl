# PORT BUDGETS AFTER THE TREE
# The SDC counts port delays from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(TOPAZ_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
