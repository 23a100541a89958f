source $::env(DESIGN_DIR)/layout.tcl

# TOP REGIONS
# Inclusive regions: their members stay inside, other cells may still use the
# room. Scan flops keep their names through the swap, so the patterns hold.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layout [top_layout $block]
set members [dict create \
  pass_west {u_pt_stage1.*} \
  pass_east {u_pt_stage2.*} \
  registers {u_axil_slave.* u_reg_file.* u_rb_bridge.* u_reg_clock_gate.* u_reg_reset_sync.* clk_reg_enable*} \
  completions {u_cpl_adder.*}]

dict for {name box} [dict get $layout regions] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box { expr { round($value * $dbu) } }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern [dict get $members $name] {
      if { [string match $pattern [$inst getName]] } {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if { $count == 0 } {
    utl::error FLW 997 "Region $name has no members."
  }
  utl::info FLW 998 [format "Region %s (%.1f, %.1f) to (%.1f, %.1f): %d cells" $name {*}$box $count]
}
