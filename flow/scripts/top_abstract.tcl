source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb

# One corner is loaded in this session. With several, every corner's model
# takes the slow clock-to-output, which hides hold at the top.
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 980 "Abstracts are written one corner a session, not for $corner."
}

# TIMING VIEW
# The SDC is the partition's own without a driving cell on clk, which
# write_timing_model would add to every arc.
read_sdc $::env(VIEW_SDC)
# With clk ideal, the clock tree path and every setup and hold value would be
# taken at 0 ps of slew, while the top's tree gave the slices' clk pins up to
# 22.7 ps at FF and 28.3 ps at SS (top-final-14), and hold read better in the
# model than flat. The views assume VIEW_CLOCK_SLEW (ps, by corner) there.
set clock_slews [regexp -all -inline {\S+} $::env(VIEW_CLOCK_SLEW)]
if { ![dict exists $clock_slews $corner] } {
  utl::error FLW 979 "VIEW_CLOCK_SLEW gives no slew for corner $corner."
}
set clock_slew [dict get $clock_slews $corner]
set_input_transition $clock_slew [get_ports [regexp -all -inline {\S+} $::env(VIEW_CLOCK_PINS)]]
set routed [expr { $::env(ABSTRACT_STAGE) != "3_place" }]
if { $::env(ABSTRACT_STAGE) == "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set_propagated_clock [all_clocks]
} elseif { $routed } {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
set name $::env(DESIGN_NAME)
set view $::env(VIEW_DIR)/${name}_$corner.lib
file mkdir $::env(VIEW_DIR)
write_timing_model -scene $corner -library_name ${name}_$corner -cell_name $name $view

# The clock is ideal before the partition's tree, so the arcs carry no
# insertion delay. The model still records the unbuffered clock net as a clock
# tree path, which the top's timer then subtracts from every arc of an ideal
# clock. Those timing groups are dropped. A partition with its tree keeps them,
# since the top's tree is balanced by them.
set file [open $view]
set lines [split [read $file] "\n"]
close $file
set kept {}
set group {}
set depth 0
foreach line $lines {
  if { !$routed && $depth == 0 && [regexp {^\s*timing\(\) \{\s*$} $line] } {
    set group [list $line]
    set depth 1
    continue
  }
  if { $depth > 0 } {
    lappend group $line
    incr depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
    if { $depth == 0 && ![regexp {timing_type : (min|max)_clock_tree_path;} [join $group "\n"]] } {
      lappend kept {*}$group
    } elseif { $depth == 0 } {
      incr dropped
    }
    continue
  }
  lappend kept $line
}
if { !$routed && ![info exists dropped] } {
  utl::error FLW 982 "The model of $name has no clock tree path to drop."
}
# Every data input pin gets a slew limit. The model's setup and hold
# constraints are scalars, taken at the slew of the partition's own input
# driving cell, while its input paths start on delay cells whose delay grows
# with the input slew (HB4xp67 at SS: 102 ps at 20 ps of slew, 122 at 80, 196
# at 320). Without a limit the top may drive a partition pin at any slew that
# the kit allows, and flat timing then misses where the model's scalar passes.
# The limit makes the top's repair buffer such nets and sign-off check them.
set limit [expr { [info exists ::env(VIEW_INPUT_SLEW)] ? $::env(VIEW_INPUT_SLEW) : "" }]
set clocks [regexp -all -inline {\S+} $::env(VIEW_CLOCK_PINS)]
set slew_limited 0
if { $limit != "" } {
  set limited {}
  set pin ""
  foreach line $kept {
    lappend limited $line
    if { [regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin] } {
      continue
    }
    if { $pin != "" && [regexp {^(\s*)direction : input;} $line -> indent] } {
      if { [lsearch -exact $clocks $pin] < 0 } {
        lappend limited "${indent}max_transition : $limit;"
        incr slew_limited
      }
      set pin ""
    }
  }
  if { !$slew_limited } {
    utl::error FLW 983 "The model of $name has no input pin to limit."
  }
  set kept $limited
}

# Setup and hold of the input pins with the partition's derates (view_ocv.tcl
# says why), last in the session since it changes input delays and uncertainty.
source $::env(FLOW_SCRIPTS)/view_ocv.tcl
set period [get_property [lindex [all_clocks] 0] period]
set kept [view_ocv_apply $kept [view_ocv_constraints $clocks $period]]
if { $::view_ocv_raised + $::view_ocv_kept == 0 } {
  utl::error FLW 984 "No setup or hold value of $name was matched to a derated constraint."
}
utl::info FLW 985 "$::view_ocv_raised setup and hold values raised to the derated constraint (up to [format %.1f $::view_ocv_max_raise] ps), $::view_ocv_kept kept."
set file [open $view w]
puts -nonewline $file [join $kept "\n"]
close $file

# PHYSICAL VIEW
# Every layer that the partition uses is blocked, so the top routes over it on M6 and M7 only.
if { $corner == [lindex $::env(VIEW_CORNERS) 0] } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
set slew_note [expr { $limit == "" ? "no input slew limit" : "$slew_limited input pins limited to $limit ps of slew" }]
utl::info FLW 981 "Abstract of $name from $::env(ABSTRACT_STAGE).odb at corner $corner in $::env(VIEW_DIR), $slew_note, $clock_slew ps of slew on the clock pins."
