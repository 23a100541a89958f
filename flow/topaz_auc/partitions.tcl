source $::env(DESIGN_DIR)/layout.tcl

# PARTITIONS
# Slices in a row along the south band, the distributor centred in the north
# band. All stand R0, so bank pins face south and the flit input north.
set layout [top_layout [ord::get_db_block]]
dict for {name place} [dict get $layout places] {
  place_macro -macro_name $name -location $place -orientation R0 -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
