# M5 BLOCKAGE OVER THE PARTITIONS
# The partitions' views obstruct M5 only in strips along their north and south
# edges (partition_lef.py says why). A routing blockage covers the M5 between
# the strips. It is made ahead of the grid, which then keeps its M5 straps clear
# of the partitions as it did with the whole obstruction. Made after the grid,
# it let a VSS strap stand 48 nm from a slice's west edge.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  if { [$inst getOrient] != "R0" } {
    utl::error FLW 911 "[$inst getName] stands [$inst getOrient], where the M5 blockage assumes R0."
  }
  set strips {}
  foreach box [$master getObstructions] {
    if { [$box getTechLayer] == $m5 } {
      lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if { [llength $strips] != 2 } {
    utl::error FLW 912 "[$master getName] has [llength $strips] M5 obstructions, where its top view has two edge strips."
  }
  lassign [lsort -integer -index 1 $strips] south north
  lassign [$inst getOrigin] x y
  set blockage [odb::dbObstruction_create $block $m5 \
    [expr { $x + [lindex $south 0] }] [expr { $y + [lindex $south 3] }] \
    [expr { $x + [lindex $south 2] }] [expr { $y + [lindex $north 1] }]]
  set box [$blockage getBBox]
  utl::info FLW 913 "M5 blockage over [$inst getName]: ([expr { [$box xMin] / 1000.0 }], [expr { [$box yMin] / 1000.0 }]) to ([expr { [$box xMax] / 1000.0 }], [expr { [$box yMax] / 1000.0 }])."
}
