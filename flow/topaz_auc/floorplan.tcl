source $::env(DESIGN_DIR)/layout.tcl

# DIE AND CORE
# The die follows from the partitions' abstracts. The core keeps four rows of
# margin to the die edge, inside the edge strips.
set layout [top_layout [ord::get_db_block]]
lassign [dict get $layout die] x0 y0 width height
set margin [expr { 4 * 0.27 }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $width - $margin }] [expr { $height - $margin }]]
unset -nocomplain ::env(CORE_UTILIZATION)

utl::info FLW 991 [format "Top die %.3f x %.3f um (aspect %.2f)" $width $height [expr { $width / $height }]]
dict for {name place} [dict get $layout places] {
  utl::info FLW 992 [format "%s at (%.3f, %.3f)" $name {*}$place]
}
