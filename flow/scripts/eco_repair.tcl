# SLEW AND SLOW-CORNER HOLD ECO ON THE ROUTED DATABASE
# Run at the slow corner, ahead of the fast corner's hold ECO. Repair at global
# route keeps slew 25% under the limit, but routed pass-through nets came out
# up to 430 ps against 320 ps at sign-off (run top-final-12), and one scan
# input missed hold here only. repair_design found nothing on the routed
# database (run top-final-12r), so slew is mended from the extracted slews.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
eco_load
set block [ord::get_db_block]

# The functional SDC holds test_mode and scan_en constant, and repair passes
# over constant nets, so both are freed here. Both change only under the
# 10 ns test clock, whose setup the shift mode checks.
unset_case_analysis [get_ports {test_mode scan_en}]
set_false_path -setup -from [get_ports {test_mode scan_en}]
report_worst_slack -min
report_check_types -max_slew -violators
utl::info FLW 949 "Before the ECO at $::env(CORNERS): [sta::max_slew_violation_count] slew violations, [sta::endpoint_violation_count min] hold violations."

set before [eco_snapshot]
remove_fillers
eco_mend_slew 0.9 $::env(ECO_CELL_SLEW) $::env(ECO_BLOCK_SLEW)
eco_mend_hold $::env(ECO_HOLD_MARGIN) [dict create] 2.6
eco_route $before
eco_write
utl::info FLW 949 "After the ECO at $::env(CORNERS): [sta::max_slew_violation_count] slew violations."
