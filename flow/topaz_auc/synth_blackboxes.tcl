# BLACK BOX PARAMETERS
# The front end leaves the partitions' parameters, and a generate variable of
# the slice, on their instances, and OpenROAD's netlist reader cannot parse
# them. The hardened views take no parameter, so every one is dropped.
foreach type $::env(SYNTH_BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$type]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    log -stdout "Dropping parameter $name of $type instances"
    setparam -unset $name t:$type
  }
}
