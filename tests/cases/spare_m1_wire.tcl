read_db $::env(BAD_DB)
set block [ord::get_db_block]
set metal [[$block getTech] findRoutingLayer 1]

# SPARE INPUT WITH A FIRST-METAL PIN
set pin ""
foreach name [lsort [lmap inst [$block getInsts] { expr { [string match spare_* [$inst getName]] ? [$inst getName] : [continue] } }]] {
  set iterm [[$block findInst $name] findITerm A]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" || [[$iterm getNet] getWire] == "NULL" } {
    continue
  }
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if { $layer == $metal } {
      set pin $iterm
      break
    }
  }
  if { $pin != "" } {
    break
  }
}
if { $pin == "" } {
  utl::error FLW 974 "no routed spare input A with a [$metal getName] pin in $::env(BAD_DB)"
}

# WIRE OFF THE PIN
# The segment is encoded on a scratch net and appended to the spare's net,
# whose own routing stays as it is.
set x [expr { ([$rect xMin] + [$rect xMax]) / 2 }]
set y [expr { ([$rect yMin] + [$rect yMax]) / 2 }]
set length [expr { round(0.1 * [$block getDbUnitsPerMicron]) }]
set scratch [odb::dbNet_create $block bad_input_scratch]
set wire [odb::dbWire_create $scratch]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $metal ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr { $x + $length }] $y
$encoder end
set net [$pin getNet]
[$net getWire] append $wire
odb::dbNet_destroy $scratch
puts "[$metal getName] wire of 0.1 um added at [[$pin getInst] getName]/A on net [$net getName]"

write_db $::env(BAD_OUT)
