source $::env(DESIGN_DIR)/layout.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set layout [top_layout $block]
lassign [dict get $layout die] die_x0 die_y0 die_width die_height

# EDGE TRACKS
# North and south pins sit on M5 tracks, west and east pins on M4 tracks. Two
# pins are never closer than two tracks, as the pin placer keeps them.
set ::pin_tracks {}
set ::pin_used {}
lassign $::env(PIN_LAYERS) horizontal vertical
foreach {side layer} [list top $vertical bottom $vertical left $horizontal right $horizontal] {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if { $side == "top" || $side == "bottom" } {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  dict set ::pin_tracks $side [list $layer $origin $count $step]
  dict set ::pin_used $side {}
}

proc place_port { name side wanted } {
  lassign [dict get $::pin_tracks $side] layer origin count step
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set track [expr { round(($wanted * $dbu - $origin) / $step) }]
  set used [dict get $::pin_used $side]
  for { set distance 0 } { $distance < $count } { incr distance } {
    foreach candidate [list [expr { $track + $distance }] [expr { $track - $distance }]] {
      if { $candidate < 30 || $candidate > $count - 30 } {
        continue
      }
      if { [dict exists $used $candidate] || [dict exists $used [expr { $candidate - 1 }]]
        || [dict exists $used [expr { $candidate + 1 }]] } {
        continue
      }
      dict set ::pin_used $side $candidate 1
      set position [expr { ($origin + $candidate * $step) / double($dbu) }]
      lassign [dict get $::pin_edges $side] x y size
      if { $x == "" } {
        set x $position
      } else {
        set y $position
      }
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
        -force_to_die_boundary
      dict set ::placed_ports $name $side
      return
    }
  }
  utl::error FLW 993 "No free $layer track on the $side edge for $name."
}

# Ports spread evenly over a span of an edge, in the order given.
proc spread_ports { names side low high } {
  set count [llength $names]
  set index 0
  foreach name $names {
    place_port $name $side [expr { $low + ($index + 0.5) * ($high - $low) / $count }]
    incr index
  }
}

proc ports_matching { block pattern } {
  set names {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] == "SIGNAL" && [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc bus_ports { name width } {
  set names {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set ::pin_edges [dict create \
  top [list "" $die_height {0.024 0.084}] bottom [list "" 0 {0.024 0.084}] \
  left [list 0 "" {0.084 0.024}] right [list $die_width "" {0.084 0.024}]]
set ::placed_ports [dict create]

# STRAIGHT ACROSS
# A port wired to exactly one partition pin on the partition's north or south
# edge faces that pin on the same die edge: the bank interfaces under their
# slices and the flit input over the distributor.
set partitions [concat [dict get $layout slices] [list [dict get $layout dist]]]
foreach inst $partitions {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getBTerms]] != 1
      || [llength [$net getITerms]] != 1 } {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }]
    if { [$pin_box yMin] <= [$box yMin] } {
      place_port [[lindex [$net getBTerms] 0] getName] bottom $x
    } elseif { [$pin_box yMax] >= [$box yMax] } {
      place_port [[lindex [$net getBTerms] 0] getName] top $x
    }
  }
}
utl::info FLW 994 "[dict size $::placed_ports] ports face their partition pins."

# NORTH EDGE, MIDDLE
# The clock and reset in the middle, then the completions. The flit ready goes
# over the distributor's ready pin, through the reset gate in the strip.
set dist [dict get $layout dist]
set middle [expr { $die_width / 2 }]
foreach name [concat clk rst_n cpl_valid [bus_ports cpl_count 7]] {
  place_port $name top $middle
}
set ready_box [[$dist findITerm upd_ready] getBBox]
place_port upd_ready top [expr { ([$ready_box xMin] + [$ready_box xMax]) / 2.0 / $dbu }]

# WEST EDGE, NORTH BAND
# Over the register region, from the bottom: the scan controls and the scan
# ports of the top and the distributor, the read channels, the handshakes with
# the register reset and clock enable, and the write channels. The handshake
# outputs are gated by the register reset, which is launched on clk, so they
# get only 140 ps inside and stand together next to its pin.
lassign [dict get $layout regions registers] x0 low x1 high
set handshakes {axil_arvalid axil_arready axil_rvalid axil_rready axil_rst_n clk_reg_en
  axil_bvalid axil_bready axil_awvalid axil_awready axil_wvalid axil_wready}
set names [concat scan_en test_mode [lrange [bus_ports scan_in 24] 0 7] \
  [lrange [bus_ports scan_out 24] 0 7] [ports_matching $block axil_rdata*] \
  [ports_matching $block axil_rresp*] [ports_matching $block axil_araddr*] $handshakes \
  [ports_matching $block axil_bresp*] [ports_matching $block axil_wstrb*] \
  [ports_matching $block axil_awaddr*] [ports_matching $block axil_wdata*]]
spread_ports $names left $low $high

# PASS-THROUGH BUS
# Both ends span the south band evenly in bit order at the same heights, so the
# bus runs straight from west to east on M6 over the slices. In groups of 32 at
# four tracks, each group took 5.2 wires per um where M6 over a slice gives
# about 5.3 after its straps, and global routing detoured bits through M3 and M7.
lassign [dict get $layout regions pass_west] x0 low x1 high
spread_ports [bus_ports pt_in 576] left $low $high
spread_ports [bus_ports pt_out 576] right $low $high

# SLICE SCAN PORTS
# In the west end of the channel between the bands, from where the scan
# routes run east to each slice's west edge.
set slice_top [lindex [dict get $layout regions pass_west] 3]
set dist_y [lindex [dict get [dict get $layout places] [$dist getName]] 1]
spread_ports [concat [lrange [bus_ports scan_in 24] 8 end] [lrange [bus_ports scan_out 24] 8 end]] \
  left $slice_top $dist_y

# Every signal port must be placed by now.
set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" && ![dict exists $::placed_ports [$bterm getName]] } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] } {
  utl::error FLW 995 "[llength $missing] ports have no place: [lrange $missing 0 9]"
}
utl::info FLW 996 "[dict size $::placed_ports] ports placed."
