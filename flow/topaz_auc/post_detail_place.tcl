# SETUP REPAIR
# The top's own paths are few, so its setup is repaired once here, and the
# tree stage repairs it again against the real clock arrival.
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
check_placement -verbose
source $::env(FLOW_SCRIPTS)/connect_supplies.tcl
