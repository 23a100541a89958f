# LIBRARIES AT SS
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {RVT LVT SLVT} {
    read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(ECO_BASE_DB)

# FUNCTIONAL MODE
set ::clock_tree_built 1
cd $::env(PROJECT_ROOT)
source constraints/topaz_slice/func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef $::env(ECO_BASE_SPEF)

# ARRIVAL, SLACK AND SLEW OF EVERY PIN
# The patch reads revision A's arrivals and requireds here to place its critical
# cones (ps).
set stream [open $::env(ECO_REVA_TIMING) w]
foreach pin [get_pins -hierarchical *] {
  set values {}
  foreach property {arrival_max_rise arrival_max_fall slack_max_rise slack_max_fall slew_max} {
    set value [get_property $pin $property]
    lappend values [expr {$value eq "" || [string is alpha $value] ? "-" : $value}]
  }
  puts $stream "[get_full_name $pin] [join $values { }]"
}
close $stream
