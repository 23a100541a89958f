# Setup and hold of a partition's input pins with its on-chip variation.
#
# write_timing_model leaves out set_timing_derate: each input's setup and hold
# constraint in the model is taken from underated delays. The partition's own
# sign-off derates its clock and data paths by 5% each way, so the model's
# hold was 13 ps and its setup up to about 45 ps more optimistic than the
# partition timed alone (slice, bk_rd_data[207] at the fast corner: 113.3 ps in
# the model, 126.5 ps with the derate), and flat timing missed where the top's
# timing on the models passed.
#
# view_ocv_constraints returns, for each data input pin and each data edge, the
# setup and hold constraint that the loaded SDC gives with its derates: with
# the input arriving at 0 on clk and no clock uncertainty (the top applies its
# own), hold = -(hold slack) and setup = period - (setup slack), over the paths
# that end on a register or macro inside the partition on the first clock.
# Paths to output ports are the model's combinational arcs, not constraints,
# and paths to another clock keep the model's value.
# A pin without such a path keeps the model's value. Hold is timed with
# VIEW_HOLD_DRIVER on the inputs in place of the SDC's driving cell.

proc view_ocv_endpoint_inside { path clock } {
  set pin [get_property $path endpoint]
  set capture [get_property $path endpoint_clock]
  return [expr { ![$pin is_top_level_port] && $capture != "" && [get_full_name $capture] == $clock }]
}

proc view_ocv_slack { port edge delay clock } {
  set paths [find_timing_paths -${edge}_from $port -path_delay $delay \
    -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    if { [view_ocv_endpoint_inside $path $clock] } {
      return [get_property $path slack]
    }
  }
  return ""
}

# Returns a dict: pin name -> {setup_rise setup_fall hold_rise hold_fall}, in
# the library's time unit (ps here), "" where no path was found.
proc view_ocv_constraints { clock_pins period } {
  foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
  }
  set inputs {}
  foreach port [all_inputs] {
    if { [lsearch -exact $clock_pins [get_full_name $port]] < 0 } {
      lappend inputs $port
    }
  }
  set clock [get_full_name [lindex [all_clocks] 0]]
  set_input_delay 0 -clock $clock $inputs
  set result [dict create]
  foreach delay {max min} {
    # Hold is taken with a strong driver on the inputs: the top drives them
    # with its own buffers at 7 to 10 ps of slew at FF (top-final-14), faster
    # than the SDC's BUFx4, and a faster input gives the partition's input
    # path less delay and so a larger hold constraint.
    if { $delay == "min" } {
      set_driving_cell -lib_cell $::env(VIEW_HOLD_DRIVER) -pin Y $inputs
    }
    foreach port $inputs {
      set values [expr { [dict exists $result [get_full_name $port]] ? [dict get $result [get_full_name $port]] : {} }]
      foreach edge {rise fall} {
        set slack [view_ocv_slack $port $edge $delay $clock]
        if { $slack == "" } {
          lappend values ""
        } elseif { $delay == "max" } {
          lappend values [expr { $period - $slack }]
        } else {
          lappend values [expr { -$slack }]
        }
      }
      dict set result [get_full_name $port] $values
    }
  }
  return $result
}

# Rewrites the scalar setup_rising and hold_rising values of the model's
# lines (a list) where the derated constraint is larger. Returns the new
# lines; counts go to ::view_ocv_raised and ::view_ocv_kept.
proc view_ocv_apply { lines constraints } {
  set ::view_ocv_raised 0
  set ::view_ocv_kept 0
  set ::view_ocv_max_raise 0.0
  set out {}
  set pin ""
  set type ""
  set which ""
  foreach line $lines {
    if { [regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin] } {
      set type ""
    } elseif { [regexp {timing_type : (setup|hold)_rising;} $line -> type] } {
    } elseif { [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> which] } {
    } elseif { $type != "" && $which != "" && [dict exists $constraints $pin]
               && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head old tail] } {
      set index [expr { ($type == "setup" ? 0 : 2) + ($which == "rise" ? 0 : 1) }]
      set new [lindex [dict get $constraints $pin] $index]
      if { $new != "" && $new > $old } {
        set raise [expr { $new - $old }]
        if { $raise > $::view_ocv_max_raise } {
          set ::view_ocv_max_raise $raise
        }
        set line [format "%s%.5f%s" $head $new $tail]
        incr ::view_ocv_raised
      } else {
        incr ::view_ocv_kept
      }
      set which ""
    }
    lappend out $line
  }
  return $out
}
