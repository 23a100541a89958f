# LIBRARIES AT SS
# OpenSTA passes no clock through an ICG whose enable is held at 1 (the ECO ties
# the enable of the ahead registers' gate), because of the condition on the gate's
# clock arc. Sign-off times those registers, so the estimate reads the sequential
# cells without that condition.
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
  set source [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_*.lib]
  set stream [open $source]
  set text [string map {{when : "(ENA) + (!ENA * SE)";} {}} [read $stream]]
  close $stream
  set copy $::env(ECO_WORK)/[file tail $source]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  read_liberty $copy
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(ECO_GLOBAL_DB)

# FUNCTIONAL MODE
set ::clock_tree_built 1
cd $::env(PROJECT_ROOT)
source constraints/topaz_slice/func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# PARASITICS
# Changed nets take the resistance and capacitance of their global routes, every
# other net revision A's extraction.
read_spef $::env(ECO_WORK)/reva_kept.spef
read_spef $::env(ECO_WORK)/eco_changed.spef

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $::env(ECO_WORK)/estimate_setup.rpt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end > $::env(ECO_WORK)/estimate_ends.rpt
report_check_types -max_slew -violators > $::env(ECO_WORK)/estimate_slew.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
