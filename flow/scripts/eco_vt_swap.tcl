# VT SWAP ON THE ROUTED DATABASE
# Each listed cell takes the SLVT flavor of its master. The flavors share their
# layout apart from the implant layers, so the wiring stands as routed, and the
# netlist, DEF, parasitics and GDS are written again from the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set db [ord::get_db]

set stream [open $::env(ECO_SLVT_FILE)]
set names {}
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if { $line != "" && ![string match #* $line] } {
    lappend names $line
  }
}
close $stream

set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
foreach name $names {
  if { ![dict exists $instances $name] } {
    utl::error FLW 983 "ECO cell $name is not in the database."
  }
  set inst [dict get $instances $name]
  set master [[$inst getMaster] getName]
  if { ![regsub {_ASAP7_75t_(L|R|SL)$} $master {_ASAP7_75t_SL} target] } {
    utl::error FLW 984 "ECO cell $name has master $master, which has no SLVT flavor."
  }
  set new [$db findMaster $target]
  if { $new == "NULL" } {
    utl::error FLW 984 "No master $target for ECO cell $name."
  }
  if { $target != $master } {
    $inst swapMaster $new
  }
  utl::info FLW 985 "$name: $master to $target."
}

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
