# SETUP SLACK FOR THE HOLD ECO
# The hold ECO runs at the fast corner alone, so the slow corner's setup slack
# of every register input and output port is written here first.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 946 "Setup slacks are read one corner a session, not $::env(CORNERS)."
}
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(TOPAZ_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max

set stream [open $::env(ECO_SETUP_SLACKS) w]
set count 0
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if { $slack != "" && $slack != "INF" } {
    puts $stream "[get_full_name $pin] $slack"
    incr count
  }
}
foreach port [all_outputs] {
  set slack [get_property $port slack_max]
  if { $slack != "" && $slack != "INF" } {
    puts $stream "[get_full_name $port] $slack"
    incr count
  }
}
close $stream
utl::info FLW 947 "Setup slack of $count register inputs and outputs at $::env(CORNERS) in $::env(ECO_SETUP_SLACKS)."
