read_db $::env(BAD_DB)
set block [ord::get_db_block]

# SECOND SRAM ONTO THE FIRST
set names [lsort [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? [$inst getName] : [continue] } }]]
if { [llength $names] < 2 } {
  utl::error FLW 974 "[llength $names] macros in $::env(BAD_DB), two are needed"
}
set fixed [$block findInst [lindex $names 0]]
set moved [$block findInst [lindex $names 1]]
lassign [$fixed getLocation] x y
set shift [expr { round(5.0 * [$block getDbUnitsPerMicron]) }]
$moved setPlacementStatus PLACED
$moved setLocation [expr { $x + $shift }] $y
puts "moved [$moved getName] to 5 um east of [$fixed getName], PLACED"

write_db $::env(BAD_OUT)
