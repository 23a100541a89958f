source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire is 51 ohm/um. The tree runs on M4 and M5, so M5's RC is taken.
set_wire_rc -clock -layer M5
