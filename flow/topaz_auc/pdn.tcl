# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5 straps as in the partitions for the top's own cells. M6 and M7
# run over the whole die, partitions included, and the M7 straps are the top's
# supply pins. M8 and M9 stay empty.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
# VDD and VSS straps on M6 alternate at even spacing. A pair side by side
# covers a whole 0.57 um global-routing row, which then has no horizontal track.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.5
# M7 runs at 7.2 um rather than 10.8 um to shorten the M6 path from the slices.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 7.2 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 arrays break the via spacing rule, so the cuts get an explicit pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# PARTITION SUPPLY PINS
# The partitions' supply pins are their M5 straps, where the top's M6 straps
# land with V5 vias. The top's M5 straps stop 0.3 um short of the partitions,
# since a strap that ends on a partition's edge meets the wires to its edge
# pins there.
define_pdn_grid -name distributor -macro -cells topaz_dist -voltage_domains CORE \
  -halo {0.3 0.3 0.3 0.3}
add_pdn_connect -grid distributor -layers {M5 M6}

# The top's M6 and M7 run over the slices as elsewhere. Denser M6 over the
# slices (2.16 um) gave 1.17% of drop in a study against 1.64% and 1.88% with
# this grid, but global routing then ended with 23,120 of M6 overflow.
define_pdn_grid -name slices -macro -cells topaz_slice -voltage_domains CORE \
  -halo {0.3 0.3 0.3 0.3}
add_pdn_connect -grid slices -layers {M5 M6}
