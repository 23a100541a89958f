read_db $::env(BAD_DB)
set block [ord::get_db_block]

# SPARES OUT
# The spare gates and their tie nets are dont_touch, which odb keeps from being
# destroyed or disconnected, so the flag is cleared first.
set removed 0
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}
if { $removed == 0 } {
  utl::error FLW 974 "no spare_* instances in $::env(BAD_DB)"
}
puts "removed $removed spares"

write_db $::env(BAD_OUT)
