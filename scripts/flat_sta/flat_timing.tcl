# SETTINGS FROM MAKE
foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_SDC FLAT_TOP FLAT_DIST FLAT_SLICE FLAT_REPORT FLAT_EXCERPT} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    puts "FAIL: $name is not set"
    exit 2
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check [dict get {slow max fast min} $corner]
set check_name [dict get {max setup min hold} $check]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# Each level is a netlist and its SPEF. A level without SPEF is a placed netlist.
set levels {}
foreach {level variable} {topaz_auc FLAT_TOP topaz_dist FLAT_DIST topaz_slice FLAT_SLICE} {
  lassign $::env($variable) netlist spef
  dict set levels $level [list $netlist $spef]
}
set missing {}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_SDC) {*}[dict values $levels]] {
  if { $file != "" && ![file readable $file] } {
    lappend missing $file
  }
}
if { [llength $missing] } {
  puts "FAIL: missing [join $missing {, }]"
  exit 2
}
set spefs [lmap entry [dict values $levels] { lindex $entry 1 }]
set routed [expr { [llength [lsearch -all -exact $spefs ""]] == 0 }]
if { !$routed && [llength [lsearch -all -exact $spefs ""]] != 3 } {
  puts "FAIL: parasitics are given for some levels only"
  exit 2
}

# LIBERTY AND NETLISTS
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog [lindex [dict get $levels topaz_slice] 0]
read_verilog [lindex [dict get $levels topaz_dist] 0]
read_verilog [lindex [dict get $levels topaz_auc] 0]
link_design -no_black_boxes topaz_auc
foreach instance [concat u_dist $slices] {
  if { [get_cells -quiet $instance] == "" } {
    puts "FAIL: the top has no instance $instance"
    exit 2
  }
}
puts "flat netlist: [sta::network_leaf_instance_count] leaf instances"

# PARASITICS
# The top's SPEF carries the nets down to the partition pins, and each partition's
# SPEF is read once per instance under that instance's path. A SPEF that names a
# net or pin the netlist lacks belongs to another netlist, so any warning stops the run.
proc read_parasitics { args } {
  sta::redirect_string_begin
  read_spef {*}$args
  set messages [sta::redirect_string_end]
  if { [regexp -line {^(Warning|Error).*$} $messages line] } {
    puts $messages
    puts "FAIL: read_spef $args: $line"
    exit 2
  }
}

if { $routed } {
  read_parasitics [lindex [dict get $levels topaz_auc] 1]
  read_parasitics -path u_dist [lindex [dict get $levels topaz_dist] 1]
  foreach instance $slices {
    read_parasitics -path $instance [lindex [dict get $levels topaz_slice] 1]
  }
}

# CONSTRAINTS
# The top's port budgets count from the register nearest the mean clock arrival
# of the top's own registers, as in the top's sign-off, where the partitions are
# blocks and their registers are not seen. Over every register of the flat design
# that reference sat 20 ps earlier at FF (top-final-15b), since the partitions'
# registers arrive earlier there, and every input's hold read that much worse.
# at_mean_arrival is therefore replaced in the SDC read here by a choice among
# the top's registers, from the same latencies.
proc at_top_mean_arrival { clock } {
  lassign [::clock_arrival::measure $clock] name pins means
  if { ![dict size $means] } {
    return [list -clock $name]
  }
  set top {}
  dict for {pin corners} $pins {
    if { ![string match {u_slice[0-3]/*} [get_full_name $pin]] && ![string match u_dist/* [get_full_name $pin]] } {
      lappend top $pin [lindex [dict values $corners] 0]
    }
  }
  if { [llength $top] == 0 } {
    puts "FAIL: no register of the top is clocked by $name"
    exit 2
  }
  set mean [expr { [tcl::mathop::+ {*}[dict values $top]] / [dict size $top] }]
  set best ""
  dict for {pin latency} $top {
    if { $best == "" || abs($latency - $mean) < $distance } {
      set best $pin
      set distance [expr { abs($latency - $mean) }]
    }
  }
  puts [format "flat reference: %s at %.1f ps, mean of %d top registers %.1f ps" [get_full_name $best] \
    [sta::time_sta_ui [dict get $top $best]] [dict size $top] [sta::time_sta_ui $mean]]
  return [list -clock $name -reference_pin $best]
}

set ::clock_tree_built $routed
set stream [open $::env(FLAT_SDC)]
set text [read $stream]
close $stream
if { $routed && [regsub -all {\[at_mean_arrival (\S+)\]} $text {[at_top_mean_arrival \1]} text] == 0 } {
  puts "FAIL: $::env(FLAT_SDC) takes no reference from at_mean_arrival"
  exit 2
}
# OpenSTA passes no clock edge through a clock gate whose ENA or SE is held at
# 1, so in the test modes the register clock's flops, and those behind enable
# gates that scan_en holds open, would be untimed here while sign-off times
# them. The case analysis on FLAT_FREE_PORTS is left out: their paths are timed
# and the reference register is chosen among them, and the paths that the
# case analysis would remove are timed as well.
if { [info exists ::env(FLAT_FREE_PORTS)] } {
  foreach port $::env(FLAT_FREE_PORTS) {
    set pattern "\nset_case_analysis \[01\] \\\[get_ports $port\\\]\n"
    if { [regsub -all $pattern $text "\n" text] != 1 } {
      puts "FAIL: $::env(FLAT_SDC) has no single case analysis on $port to leave out"
      exit 2
    }
    puts "flat free port: $port"
  }
}
set flat_sdc [file rootname $::env(FLAT_REPORT)].sdc
set stream [open $flat_sdc w]
puts -nonewline $stream $text
close $stream
read_sdc $flat_sdc
# A false path to a partition's pin ends at the partition's timing view. In the
# flat design that pin is hierarchical and ends no path, so the exception is
# applied through it.
set stream [open $::env(FLAT_SDC)]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^set_false_path -to \[get_pins (\S+)\]$} $line match pattern] } {
    set pins [get_pins -quiet $pattern]
    if { [llength $pins] == 0 } {
      puts "FAIL: the false path to $pattern matches no pin of the flat design"
      exit 2
    }
    set_false_path -through $pins
    puts "flat exception: false path through [llength $pins] pins of $pattern"
  }
}
close $stream
# The partitions' own constraints derate the SRAM, which has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
if { $routed } {
  set_propagated_clock [all_clocks]
}

# ANNOTATION
# The annotation report also lists drivers without a load (unused inputs, spare
# outputs, the tree's dummy loads), which need no parasitics.
proc load_count { pin } {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while { [$edges has_next] } {
      if { [[$edges next] role] == "wire" } {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

set unannotated 0
if { $routed } {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set listed 0
  set read 0
  set sections 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if { [regexp {^Found (\d+) (partially )?unannotated drivers\.$} $name -> count] } {
      incr listed $count
      incr sections
      continue
    }
    if { $name == "" || $sections == 0 } {
      continue
    }
    set pin [sta::find_pin $name]
    if { $pin == "NULL" } {
      puts "FAIL: \"$name\" in the annotation report is not a pin of the design"
      exit 2
    }
    incr read
    if { [load_count $pin] == 0 } {
      continue
    }
    if { $unannotated < 30 } {
      puts "unannotated: $name"
    }
    incr unannotated
  }
  if { $sections == 0 || $read != $listed } {
    puts $annotation
    puts "FAIL: the annotation report lists $listed drivers and $read were read"
    exit 2
  }
  puts "parasitics: $unannotated of $listed unannotated or partly annotated drivers have loads"
}

# WORST PATHS
set slack [worst_slack -$check]
set tns [total_negative_slack -$check]
set violations [sta::endpoint_violation_count $check]
if { ![string is double -strict $slack] } {
  puts "FAIL: no $check_name slack in $mode at the $corner corner"
  exit 2
}
set label [expr { $routed ? "SPEF parasitics at every level, propagated clocks" \
  : "NETLISTS WITHOUT PARASITICS, IDEAL CLOCKS: not a sign-off figure" }]
set heading [format "flat %s, mode %s, %s corner: worst %.1f ps, total %.1f ps, %d endpoints failing (%s)" \
  $check_name $mode $corner $slack $tns $violations $label]
puts $heading

# Files under the project's root, the working directory of make, are named
# relative to it, so that the excerpts do not depend on where the checkout lies.
proc project_path { path } {
  set root [string trimright [pwd] /]/
  if { [string first $root $path] == 0 } {
    return [string range $path [string length $root] end]
  }
  return $path
}

dict for {level entry} $levels {
  set files [lsearch -all -inline -not -exact $entry {}]
  append heading "\n$level: [join [lmap file $files { project_path $file }] {, }]"
}

file mkdir [file dirname $::env(FLAT_REPORT)] [file dirname $::env(FLAT_EXCERPT)]
set report [open $::env(FLAT_REPORT) w]
puts $report $heading
close $report
report_checks -path_delay $check -group_path_count 20 -endpoint_path_count 1 -format end >> $::env(FLAT_REPORT)
report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $::env(FLAT_REPORT)

set excerpt [open $::env(FLAT_EXCERPT) w]
puts $excerpt $heading
close $excerpt
report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(FLAT_EXCERPT)
report_checks -path_delay $check -group_path_count 1 -format full_clock_expanded -digits 1 >> $::env(FLAT_EXCERPT)

# VERDICT
set failures {}
if { !$routed } {
  lappend failures "no parasitics"
}
if { $unannotated > 0 } {
  lappend failures "$unannotated unannotated drivers"
}
if { $slack < 0 } {
  lappend failures [format "%s slack %.1f ps" $check_name $slack]
}
if { [llength $failures] } {
  puts "FAIL flat $check_name $mode $corner: [join $failures {, }]"
  exit 1
}
puts "PASS flat $check_name $mode $corner: worst slack [format %.1f $slack] ps"
