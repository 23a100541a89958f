source $::env(FLOW_SCRIPTS)/macro_util.tcl

set block [ord::get_db_block]

# LEVEL-SPECIFIC PINS
# The level's own script comes first, for ports that need more than a side. It
# adds them to ::assigned_pins (sourced inside a procedure, hence the global),
# and PINS_* then constrains the rest.
set ::assigned_pins {}
source_env_var_if_exists PIN_CONSTRAINTS_TCL

# PIN SIDES
set sides {PINS_NORTH top PINS_SOUTH bottom PINS_WEST left PINS_EAST right}
dict for {variable side} $sides {
  set names {}
  foreach pattern [env_var_or_empty $variable] {
    foreach bterm [$block getBTerms] {
      if { [string match $pattern [$bterm getName]] && [lsearch -exact $::assigned_pins [$bterm getName]] < 0 } {
        lappend names [$bterm getName]
        lappend ::assigned_pins [$bterm getName]
      }
    }
  }
  if { $names == {} } {
    continue
  }
  set span "*"
  if { $side == "left" || $side == "right" } {
    set span [free_span $block $side]
  }
  utl::info FLW 920 "[llength $names] pins on $side:$span"
  set_io_pin_constraint -pin_names $names -region $side:$span
}

foreach bterm [$block getBTerms] {
  if { [lsearch -exact $::assigned_pins [$bterm getName]] < 0 && [$bterm getSigType] == "SIGNAL" } {
    utl::error FLW 921 "Port [$bterm getName] has no side in PINS_NORTH, PINS_SOUTH, PINS_WEST or PINS_EAST."
  }
}
