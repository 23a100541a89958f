read_db $::env(BAD_DB)
set block [ord::get_db_block]

# FLOP AT THE BREAK
# The chain list keeps the escapes of the database's names, so its lines are
# split on blanks and not read as Tcl lists.
set chain $::env(BAD_CHAIN)
set position $::env(BAD_POSITION)
set name ""
set stream [open $::env(BAD_CHAINS)]
foreach line [split [read $stream] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if { [lindex $fields 0] == $chain && [lindex $fields 1] == $position } {
    set name [lindex $fields 2]
  }
}
close $stream
if { $name == "" } {
  utl::error FLW 974 "no chain $chain position $position in $::env(BAD_CHAINS)"
}
set inst [$block findInst $name]
if { $inst == "NULL" } {
  utl::error FLW 974 "no instance $name in $::env(BAD_DB)"
}

# OPEN SI
set pin [$inst findITerm SI]
if { [$pin getNet] == "NULL" } {
  utl::error FLW 974 "$name has no net on SI"
}
puts "opened SI of $name (chain $chain position $position) from net [[$pin getNet] getName]"
$pin disconnect

write_db $::env(BAD_OUT)
