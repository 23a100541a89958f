source $::env(DESIGN_DIR)/pins.tcl
source $::env(DESIGN_DIR)/regions.tcl
