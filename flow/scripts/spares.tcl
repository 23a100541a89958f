source $::env(FLOW_SCRIPTS)/spare_util.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set vt $::env(PRIMARY_VT_TAG)

# SPARE MIX
# One cluster on every grid point, of the level's SPARE_MIX (kind and count). The
# tie-low cell holds the inputs of its cluster, and the spare flops hang on the clock
# root and the scan enable.
set mix $::env(SPARE_MIX)
set per_cluster 0
foreach {kind count} $mix {
  incr per_cluster $count
}

# REGIONS AND GRID
# The pitch starts at SPARE_PITCH and shrinks until the spares reach SPARE_FRACTION
# of the instances. A cell is then never more than a pitch from its kind, in x plus y.
set regions [spare_regions $block]
set instances [llength [standard_cells $block]]
set needed [expr { int(ceil($::env(SPARE_FRACTION) * $instances / (1.0 - $::env(SPARE_FRACTION)))) }]
set pitch $::env(SPARE_PITCH)
while { 1 } {
  set points [grid_points $regions $pitch]
  if { [llength $points] * $per_cluster >= $needed } {
    break
  }
  set pitch [expr { $pitch * 0.95 }]
}

# INSERTION
set clock [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set power [$block findNet VDD]
set ground [$block findNet VSS]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set cluster 0
foreach point $points {
  lassign $point x y
  set tie_net [odb::dbNet_create $block spare_${cluster}_tie]
  set cells {}
  foreach {kind count} $mix {
    for { set i 0 } { $i < $count } { incr i } {
      set name spare_${cluster}_[string tolower [regsub {x[0-9]+$} $kind ""]]_$i
      set inst [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_$vt] $name]
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && $kind != "SDFHx1" } {
          $iterm connect $tie_net
        }
      }
      if { $kind == "TIELOx1" } {
        [$inst findITerm L] connect $tie_net
      }
      # global_connect skips dont_touch cells, so their supplies are joined here
      [$inst findITerm VDD] connect $power
      [$inst findITerm VSS] connect $ground
      if { $kind == "SDFHx1" } {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect $clock
        [$inst findITerm SE] connect $scan_enable
      } else {
        $inst setDoNotTouch 1
      }
    }
  }
  $tie_net setDoNotTouch 1

  # two rows of cells centred on the grid point; detailed placement legalizes them
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set left [expr { int($x * $dbu - $width / 4) }]
  set offset 0
  set row 0
  foreach inst $cells {
    if { $row == 0 && $offset > $width / 2 } {
      set row 1
      set offset 0
    }
    set cell_x [expr { [$core xMin] + ($left + $offset - [$core xMin]) / $site_width * $site_width }]
    set cell_y [expr { [$core yMin] + (int($y * $dbu - [$core yMin]) / $row_height + $row) * $row_height }]
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
  }
  incr cluster
}

utl::info FLW 930 [format "Spares: %d clusters of %d cells at %.1f um pitch, %d cells for %d instances (%.2f%%)" \
  $cluster $per_cluster $pitch [expr { $cluster * $per_cluster }] $instances \
  [expr { 100.0 * $cluster * $per_cluster / ($instances + $cluster * $per_cluster) }]]
