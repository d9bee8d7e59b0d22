# Spare cells

# Snap a cluster centred near x, y to a row and a site, and return its left edge, row and
# orientation, or nothing where it would leave the core or touch a keep-out
proc spare_site { x y keepouts } {
  set core [[ord::get_db_block] getCoreArea]
  set row_y [expr { $::spare_row_first + int(floor(($y - $::spare_row_first) / double($::spare_row_height))) * $::spare_row_height }]
  if { ![dict exists $::spare_rows $row_y] } {
    return ""
  }
  lassign [dict get $::spare_rows $row_y] orient site_width row_x
  set left [expr { $row_x + round(($x - $::spare_width / 2 - $row_x) / double($site_width)) * $site_width }]
  set right [expr { $left + $::spare_width }]
  set top [expr { $row_y + $::spare_row_height }]
  if { $left < [$core xMin] || $right > [$core xMax] || $top > [$core yMax] } {
    return ""
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if { $left < $x1 && $right > $x0 && $row_y < $y1 && $top > $y0 } {
      return ""
    }
  }
  return [list $left $row_y $orient]
}

set spare_block [ord::get_db_block]
set spare_micron [$spare_block getDbUnitsPerMicron]
set spare_core [$spare_block getCoreArea]

# Cluster mix, as kind, master and count
set spare_mix {
  inv   sky130_fd_sc_hd__inv_1   2
  nand2 sky130_fd_sc_hd__nand2_1 2
  nor2  sky130_fd_sc_hd__nor2_1  2
  aoi21 sky130_fd_sc_hd__a21oi_1 1
  oai21 sky130_fd_sc_hd__o21ai_1 1
  xor2  sky130_fd_sc_hd__xor2_1  1
  mux2  sky130_fd_sc_hd__mux2_1  1
  flop  sky130_fd_sc_hd__dfrtp_1 1
  tie   sky130_fd_sc_hd__conb_1  1
}
set ::spare_width 0
foreach {kind master count} $spare_mix {
  incr ::spare_width [expr { $count * [[[ord::get_db] findMaster $master] getWidth] }]
}

# Find the rows by their origin
set ::spare_rows [dict create]
foreach row [$spare_block getRows] {
  lassign [$row getOrigin] x y
  dict set ::spare_rows $y [list [$row getOrient] [[$row getSite] getWidth] $x]
  set ::spare_row_height [[$row getSite] getHeight]
}
set ::spare_row_first [lindex [lsort -integer [dict keys $::spare_rows]] 0]

# Collect the keep-outs: every macro with its halo and every hard blockage, and for the grid
# also the soft blockages over the pin channel mouths
set spare_halo 10
if { [info exists ::env(MACRO_PLACE_HALO)] } {
  set spare_halo [lindex $::env(MACRO_PLACE_HALO) 0]
}
set spare_halo [expr { round($spare_halo * $spare_micron) }]
set hard_keepouts {}
foreach inst [$spare_block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend hard_keepouts [list [expr { [$box xMin] - $spare_halo }] [expr { [$box yMin] - $spare_halo }] \
      [expr { [$box xMax] + $spare_halo }] [expr { [$box yMax] + $spare_halo }]]
  }
}
set grid_keepouts $hard_keepouts
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  if { [$blockage isSoft] } {
    lappend grid_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend hard_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Find the boxes of the register file, the error counters and the soft mapper from their cells,
# between the 5th and 95th percentile on each axis, so that a few far cells don't stretch them
set spare_dense {}
foreach pattern {{^u_register_file/} {^u_register_file/.*(errors|overflows)} {^u_soft_mapper/}} {
  set xs {}
  set ys {}
  foreach inst [$spare_block getInsts] {
    if { [regexp $pattern [$inst getName]] } {
      set box [$inst getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
  }
  if { [llength $xs] == 0 } {
    error "spare: no cells match $pattern"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr { int(0.05 * ([llength $xs] - 1)) }]
  set high [expr { int(0.95 * ([llength $xs] - 1)) }]
  set dense [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
  lappend spare_dense $dense
  puts [format "spare: dense region %s %.0f %.0f %.0f %.0f um" $pattern {*}[lmap value $dense { expr { $value / double($spare_micron) } }]]
}

# Place the clusters on a staggered grid centred on the core: points i, j of the pitch with
# i + j even everywhere, and with i + j odd as well inside the dense regions. The staggered grid
# keeps every point within one pitch of a cluster in Manhattan distance with half the clusters
# of a square grid.
set spare_pitch [expr { 165.0 * $spare_micron }]
set centre_x [expr { ([$spare_core xMin] + [$spare_core xMax]) / 2 }]
set centre_y [expr { ([$spare_core yMin] + [$spare_core yMax]) / 2 }]
set reach_i [expr { int([$spare_core dx] / 2 / $spare_pitch) + 1 }]
set reach_j [expr { int([$spare_core dy] / 2 / $spare_pitch) + 1 }]
set spare_sites {}
for { set j [expr { -$reach_j }] } { $j <= $reach_j } { incr j } {
  for { set i [expr { -$reach_i }] } { $i <= $reach_i } { incr i } {
    set x [expr { $centre_x + $i * $spare_pitch }]
    set y [expr { $centre_y + $j * $spare_pitch }]
    if { ($i + $j) % 2 != 0 } {
      set inside 0
      foreach box $spare_dense {
        lassign $box x0 y0 x1 y1
        if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
          set inside 1
        }
      }
      if { !$inside } continue
    }
    set site [spare_site $x $y $grid_keepouts]
    if { $site ne "" } {
      lappend spare_sites $site
    }
  }
}
set grid_count [llength $spare_sites]
puts "spare: $grid_count cluster sites on the grid at a pitch of [expr { $spare_pitch / $spare_micron }] um"

# Collect the logic cells, merged where they share a 5 um square, with each one's distance to
# its nearest cluster
set spare_points [dict create]
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || [regexp {__(tap|fill|decap|conb|diode)} [$master getName]] } continue
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  dict set spare_points "[expr { $x / (5 * $spare_micron) }] [expr { $y / (5 * $spare_micron) }]" [list $x $y]
}

# Cover the whole standard-cell area too, on a 20 um grid. The resizer adds its buffers after this
# stage wherever a net needs them, in the soft blockages and beside the macros as well: on the
# logic cells alone, a repair buffer in the gap between two ring macros was left 412 um from the
# nearest cluster.
set step [expr { 20 * $spare_micron }]
set macro_boxes {}
foreach inst [$spare_block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
for { set x [expr { [$spare_core xMin] + $step / 2 }] } { $x < [$spare_core xMax] } { incr x $step } {
  for { set y [expr { [$spare_core yMin] + $step / 2 }] } { $y < [$spare_core yMax] } { incr y $step } {
    set inside 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
        set inside 1
        break
      }
    }
    if { !$inside } {
      dict set spare_points "area [expr { $x / $step }] [expr { $y / $step }]" [list $x $y]
    }
  }
}
set half_width [expr { $::spare_width / 2 }]
set half_height [expr { $::spare_row_height / 2 }]
set points {}
foreach point [dict values $spare_points] {
  lassign $point x y
  set nearest 1e30
  foreach site $spare_sites {
    lassign $site left bottom
    set nearest [expr { min($nearest, abs($x - $left - $half_width) + abs($y - $bottom - $half_height)) }]
  }
  lappend points [list $x $y $nearest]
}

# Add a cluster at the farthest logic cell or grid point until every one is within the fill
# distance. This covers the lane strip, the pin channels and the column gap of the buffer block,
# which the grid misses between the macro halos, and takes the nearest clear site within 100 um.
set fill_distance [expr { 215.0 * $spare_micron }]
set offsets {}
for { set dy -100 } { $dy <= 100 } { incr dy 5 } {
  for { set dx -100 } { $dx <= 100 } { incr dx 5 } {
    lappend offsets [list [expr { abs($dx) + abs($dy) }] [expr { $dx * $spare_micron }] [expr { $dy * $spare_micron }]]
  }
}
set offsets [lsort -integer -index 0 $offsets]
while { 1 } {
  set farthest [lindex [lsort -real -index 2 $points] end]
  lassign $farthest x y distance
  if { $distance <= $fill_distance } break
  set site ""
  foreach offset $offsets {
    set site [spare_site [expr { $x + [lindex $offset 1] }] [expr { $y + [lindex $offset 2] }] $hard_keepouts]
    if { $site ne "" } break
  }
  if { $site eq "" } {
    error [format "spare: no clear site within 100 um of the logic cell at %.1f %.1f um" \
      [expr { $x / double($spare_micron) }] [expr { $y / double($spare_micron) }]]
  }
  lappend spare_sites $site
  lassign $site left bottom
  set cluster_x [expr { $left + $half_width }]
  set cluster_y [expr { $bottom + $half_height }]
  set points [lmap point $points {
    lassign $point x y nearest
    list $x $y [expr { min($nearest, abs($x - $cluster_x) + abs($y - $cluster_y)) }]
  }]
}
set farthest [lindex [lsort -real -index 2 $points] end]
puts [format "spare: %d clusters added at the farthest points, every logic cell and point of the standard-cell area within %.1f um of a cluster" \
  [expr { [llength $spare_sites] - $grid_count }] [expr { [lindex $farthest 2] / double($spare_micron) }]]

# Create each cluster in one row, its inputs tied low by its own tie cell. A low reset holds the
# flop cleared, and its clock and data are held low as well.
set spare_gates 0
set spare_flops 0
set spare_locked {}
set cluster 0
foreach site $spare_sites {
  lassign $site x y orient
  set low_net [odb::dbNet_create $spare_block spare_${cluster}_low]
  set members {}
  foreach {kind master count} $spare_mix {
    for { set n 0 } { $n < $count } { incr n } {
      set inst [odb::dbInst_create $spare_block [[ord::get_db] findMaster $master] spare_${cluster}_${kind}_$n]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $low_net
        }
      }
      lappend members [list $kind $inst]
    }
  }
  [[lindex $members end 1] findITerm LO] connect $low_net

  # Keep the resizer off every spare but the flop, which stays free because the clock tree
  # builder stops on a dont_touch register (ODB-0370)
  foreach member $members {
    lassign $member kind inst
    if { $kind eq "flop" } {
      incr spare_flops
    } else {
      lappend spare_locked $inst
      incr spare_gates
    }
  }
  incr cluster
}

# Power the spares, then lock them, since dont_touch pins can't be connected afterwards
global_connect
foreach inst $spare_locked {
  $inst setDoNotTouch 1
}
puts "spare: $cluster clusters, $spare_gates dont_touch spares and $spare_flops spare flops"
