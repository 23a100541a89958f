source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The level's SDC places its port delays at the mean clock arrival through the
# sign-off helper. With the tree marked as built, the helper names the register
# nearest that mean (over the loaded corners) as the reference pin, and the
# written file stands alone without the helper.
set ::clock_tree_built 1
set mode $::env(VIEW_MODE)
set level_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/$mode.sdc
# OpenSTA passes no clock edge through a clock gate whose enable the test
# modes hold at 1, and the helper would then choose its register among the
# other flops only. The SDC is read with that case analysis left out, as the
# top's ECO reads it, and the case analysis is set again before writing.
set free [get_ports -quiet [expr { [info exists ::env(VIEW_FREE_PORTS)] ? $::env(VIEW_FREE_PORTS) : "" }]]
if { [llength $free] } {
  source $::env(PROJECT_ROOT)/flow/scripts/eco_common.tcl
  eco_source_free $level_sdc $free
  foreach {value ports} $::eco_free_cases {
    set_case_analysis $value $ports
  }
} else {
  read_sdc $level_sdc
}

set sdc $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$mode.sdc
write_sdc -no_timestamp $sdc

# write_sdc names each library cell with its library, and the fast corner's
# SRAM library is the flow's renamed copy. The cells are named in any library
# instead, as in the level's SDC.
set file [open $sdc]
set lines [split [read -nonewline $file] "\n"]
close $file
set kept {}
foreach line $lines {
  regsub -all {get_lib_cells \{[^/ ]+/} $line "get_lib_cells \{*/" line
  if { [string match set_timing_derate* $line] && $line in $kept } {
    continue
  }
  lappend kept $line
}
set file [open $sdc w]
puts $file [join $kept "\n"]
close $file
utl::info FLW 986 "SDC of $::env(DESIGN_NAME) in mode $mode, corners $::env(CORNERS), in $sdc."
