read_db $::env(BAD_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# EVERY OTHER CELL TO SLVT
set candidates 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$inst isDoNotTouch] || [$master getType] != "CORE" || ![regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} twin] } {
    continue
  }
  set twin [$db findMaster $twin]
  if { $twin == "NULL" } {
    continue
  }
  if { [incr candidates] % 2 } {
    $inst swapMaster $twin
    incr swapped
  }
}
if { $swapped == 0 } {
  utl::error FLW 974 "no cell of $::env(BAD_DB) has an SLVT twin"
}
puts "$swapped of $candidates cells with an SLVT twin swapped"

write_db $::env(BAD_OUT)
