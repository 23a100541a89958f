# CLOCK LEAVES BY SPAN
# The tree builder clusters sinks by count, and a leaf of a gated branch can
# still drive registers spread over 80 um of a 46 um tall block: its far clock
# pins then see 125 to 150 ps of slew at the typical corner against 60 ps.
# Each leaf net whose sinks span more than CTS_LEAF_SPAN um (the larger of
# width and height) is split here: its sinks are halved at the median of the
# longer side until every group fits, and each group past the first gets a
# copy of the leaf buffer on the same input net. No sink changes depth, so the
# balance of the tree stays as built; each copy and the original stand at
# their group's centre and are legalized with the repair's cells.

proc leaf_sinks_span { points } {
  set xs [lmap p $points { lindex $p 1 }]
  set ys [lmap p $points { lindex $p 2 }]
  set w [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set h [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  return [list $w $h]
}

# Groups of {iterm x y} whose span is at most max_span (dbu).
proc leaf_groups { points max_span } {
  lassign [leaf_sinks_span $points] w h
  if { [llength $points] < 2 || ($w <= $max_span && $h <= $max_span) } {
    return [list $points]
  }
  set axis [expr { $w >= $h ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $points]
  set half [expr { [llength $sorted] / 2 }]
  return [concat \
    [leaf_groups [lrange $sorted 0 [expr { $half - 1 }]] $max_span] \
    [leaf_groups [lrange $sorted $half end] $max_span]]
}

proc leaf_functional_register { inst } {
  set master [[$inst getMaster] getName]
  return [expr { ([string match *DFF* $master] || [string match SDFH* $master])
    && ![string match spare_* [$inst getName]] }]
}

proc leaf_centre { points } {
  set n [llength $points]
  set x 0
  set y 0
  foreach p $points {
    set x [expr { $x + [lindex $p 1] }]
    set y [expr { $y + [lindex $p 2] }]
  }
  return [list [expr { $x / $n }] [expr { $y / $n }]]
}

proc split_clock_leaves { max_span_um } {
  set block [ord::get_db_block]
  set max_span [expr { round($max_span_um * [$block getDbUnitsPerMicron]) }]
  set leaves {}
  foreach inst [$block getInsts] {
    if { [string match clkbuf_leaf_* [$inst getName]] } {
      lappend leaves $inst
    }
  }
  set split 0
  set copies 0
  foreach buffer $leaves {
    set output [$buffer getFirstOutput]
    set input ""
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] } {
        set input $iterm
      }
    }
    if { $output == "NULL" || $input == "" } {
      continue
    }
    set net [$output getNet]
    set points {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] ok x y
        if { !$ok } {
          set loc [[$iterm getInst] getLocation]
          set x [lindex $loc 0]
          set y [lindex $loc 1]
        }
        lappend points [list $iterm $x $y]
      }
    }
    if { [llength $points] < 2 } {
      continue
    }
    # Spare flops in a group without a functional register join the nearest
    # group that has one, so that no leaf clocks spares only.
    set groups [leaf_groups $points $max_span]
    set kept {}
    set spares {}
    foreach group $groups {
      set functional 0
      foreach p $group {
        if { [leaf_functional_register [[lindex $p 0] getInst]] } {
          set functional 1
        }
      }
      if { $functional } {
        lappend kept $group
        continue
      }
      set rest {}
      foreach p $group {
        if { [string match spare_* [[[lindex $p 0] getInst] getName]] } {
          lappend spares $p
        } else {
          lappend rest $p
        }
      }
      if { [llength $rest] } {
        lappend kept $rest
      }
    }
    if { [llength $spares] } {
      set targets {}
      for { set i 0 } { $i < [llength $kept] } { incr i } {
        foreach p [lindex $kept $i] {
          if { [leaf_functional_register [[lindex $p 0] getInst]] } {
            lappend targets $i
            break
          }
        }
      }
      if { [llength $targets] == 0 } {
        continue
      }
      foreach p $spares {
        set best [lindex $targets 0]
        set best_distance ""
        foreach i $targets {
          lassign [leaf_centre [lindex $kept $i]] cx cy
          set distance [expr { abs($cx - [lindex $p 1]) + abs($cy - [lindex $p 2]) }]
          if { $best_distance == "" || $distance < $best_distance } {
            set best $i
            set best_distance $distance
          }
        }
        lset kept $best [concat [lindex $kept $best] [list $p]]
      }
    }
    set groups $kept
    if { [llength $groups] < 2 } {
      continue
    }
    incr split
    set master [$buffer getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set index 0
    foreach group $groups {
      lassign [leaf_centre $group] cx cy
      set x [expr { $cx - $width / 2 }]
      set y [expr { $cy - $height / 2 }]
      if { $index == 0 } {
        $buffer setLocation $x $y
        incr index
        continue
      }
      set name "[$buffer getName]_split$index"
      set copy [odb::dbInst_create $block $master $name]
      set copy_net [odb::dbNet_create $block "[$net getName]_split$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
      [$copy findITerm [[[$buffer getFirstOutput] getMTerm] getName]] connect $copy_net
      foreach p $group {
        set iterm [lindex $p 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr index
      incr copies
    }
  }
  global_connect
  utl::info FLW 970 "Clock leaves over $max_span_um um split: $split, leaf buffer copies added: $copies."
}

# SPARE-ONLY LEAVES
# The tree builder can give spare flops a leaf of their own, away from every
# functional register. Those flops move to the nearest leaf that clocks a
# functional register, and a leaf buffer left without loads goes.
proc merge_spare_leaves { } {
  set block [ord::get_db_block]
  set functional {}
  set spare_only {}
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_leaf_* [$inst getName]] } {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    set spares 0
    set others 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [string match spare_* [[$iterm getInst] getName]] } {
        incr spares
      } elseif { [leaf_functional_register [$iterm getInst]] } {
        incr others
      }
    }
    if { $others } {
      lappend functional $inst
    } elseif { $spares } {
      lappend spare_only $inst
    }
  }
  set moved 0
  foreach leaf $spare_only {
    set net [[$leaf getFirstOutput] getNet]
    set left 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { ![string match spare_* [[$iterm getInst] getName]] } {
        incr left
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      set best_distance 0
      foreach other $functional {
        lassign [$other getLocation] ox oy
        set distance [expr { abs($ox - $x) + abs($oy - $y) }]
        if { $best == "" || $distance < $best_distance } {
          set best $other
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect [[$best getFirstOutput] getNet]
      incr moved
    }
    if { $left == 0 } {
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $net
    }
  }
  utl::info FLW 969 "Spare flops moved off [llength $spare_only] leaves of their own: $moved."
}

# PARENTS OF SPLIT LEAVES
# Each copy of a leaf buffer loads the net above it, and one such net grew to
# 27 leaf buffers over 300 um, whose slew reached 340 ps at their inputs. A
# net above the leaves whose loads exceed the fanout or the span is split the
# same way, one level up, so the depth stays as built.
proc split_clock_parents { max_span_um max_fanout } {
  set block [ord::get_db_block]
  set max_span [expr { round($max_span_um * [$block getDbUnitsPerMicron]) }]
  set parents {}
  foreach inst [$block getInsts] {
    if { [string match clkbuf_leaf_* [$inst getName]] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          set driver [[$iterm getNet] getFirstOutput]
          if { $driver != "NULL" && [string match clkbuf_* [[$driver getInst] getName]] } {
            dict set parents [[$driver getInst] getName] [$driver getInst]
          }
        }
      }
    }
  }
  set split 0
  set copies 0
  dict for {name buffer} $parents {
    set input ""
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] } {
        set input $iterm
      }
    }
    set net [[$buffer getFirstOutput] getNet]
    set points {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $iterm $x $y]
      }
    }
    lassign [leaf_sinks_span $points] w h
    if { [llength $points] <= $max_fanout && $w <= $max_span && $h <= $max_span } {
      continue
    }
    set groups [list $points]
    set done 0
    while { !$done } {
      set done 1
      set next {}
      foreach group $groups {
        lassign [leaf_sinks_span $group] w h
        if { [llength $group] > $max_fanout || (([llength $group] > 1) && ($w > $max_span || $h > $max_span)) } {
          set axis [expr { $w >= $h ? 1 : 2 }]
          set sorted [lsort -integer -index $axis $group]
          set half [expr { [llength $sorted] / 2 }]
          lappend next [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]
          set done 0
        } else {
          lappend next $group
        }
      }
      set groups $next
    }
    incr split
    set master [$buffer getMaster]
    set index 0
    foreach group $groups {
      lassign [leaf_centre $group] cx cy
      set x [expr { $cx - [$master getWidth] / 2 }]
      set y [expr { $cy - [$master getHeight] / 2 }]
      if { $index == 0 } {
        $buffer setLocation $x $y
        incr index
        continue
      }
      set copy [odb::dbInst_create $block $master "${name}_split$index"]
      set copy_net [odb::dbNet_create $block "[$net getName]_split$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
      [$copy findITerm [[[$buffer getFirstOutput] getMTerm] getName]] connect $copy_net
      foreach p $group {
        set iterm [lindex $p 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr index
      incr copies
    }
  }
  global_connect
  utl::info FLW 973 "Clock nets above the leaves split: $split, buffer copies added: $copies."
}
