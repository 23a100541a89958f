source $::env(SCRIPTS_DIR)/load.tcl

read_db $::env(ECO_ROUTED_DB)

# REGISTER NAMES
# Each register of revision B takes its RTL name, through a temporary name first
# because two array bits of revision A trade names.
set stream [open $::env(ECO_REGISTER_NAMES)]
set pairs {}
foreach line [split [read $stream] "\n"] {
  if { $line != "" } {
    lappend pairs [split $line " "]
  }
}
close $stream
# The database keeps the brackets of a name escaped, and the list does not.
set block [ord::get_db_block]
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set index 0
foreach pair $pairs {
  if { ![dict exists $instances [lindex $pair 0]]
    || ![[dict get $instances [lindex $pair 0]] rename eco_revb_register_$index] } {
    utl::error FLW 991 "Register [lindex $pair 0] cannot be renamed."
  }
  incr index
}
set index 0
foreach pair $pairs {
  set name [string map {[ \\[ ] \\]} [lindex $pair 1]]
  if { ![[$block findInst eco_revb_register_$index] rename $name] } {
    utl::error FLW 992 "Register [lindex $pair 1] cannot take its name."
  }
  incr index
}
utl::info FLW 993 "Registers renamed: [llength $pairs]."

# The DEF carries no dont_touch, so the spares that the ECO left unused get it again.
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![string match *_sdfh_* [$inst getName]] } {
    set used 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] == "SIGNAL" && [$iterm getNet] != "NULL"
        && ![string match spare_*_tie [[$iterm getNet] getName]] } {
        set used 1
      }
    }
    $inst setDoNotTouch [expr { !$used }]
  }
}

# VIEWS
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
