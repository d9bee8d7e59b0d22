# Floorplan geometry

namespace eval ::plan {
  variable lane_strip 150.0
  variable column_gap 60.0
  variable back_gap 60.0
  variable min_pin_channel 120.0
  variable east_clearance 80.0
  variable edge_clearance 80.0
  variable sram_pitch 6.9
  variable sram_offset 0.8
  variable buffer_macro sky130_sram_2kbyte_1rw1r_32x512_8
}

proc ::plan::microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ::plan::dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Core box in microns
proc ::plan::core {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc ::plan::master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "plan: no master $name" }
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# SRAM top edges at 0.8 um above a multiple of 6.9 um route; below or above a wanted height
proc ::plan::top_below {y} {
  variable sram_pitch
  variable sram_offset
  return [expr {floor(($y - $sram_offset) / $sram_pitch + 1e-9) * $sram_pitch + $sram_offset}]
}

proc ::plan::top_above {y} {
  variable sram_pitch
  variable sram_offset
  return [expr {ceil(($y - $sram_offset) / $sram_pitch - 1e-9) * $sram_pitch + $sram_offset}]
}

proc ::plan::site_x {x {rounding round}} {
  lassign [core] lx
  set site [microns [[lindex [[ord::get_db_block] getRows] 0] getSpacing]]
  return [expr {$lx + [$rounding [expr {($x - $lx) / $site - 1e-9}]] * $site}]
}

proc ::plan::round {x} { return [expr {round($x)}] }
proc ::plan::ceil {x} { return [expr {ceil($x)}] }

# Bottom edge of each buffer row, branch 0 northmost
proc ::plan::buffer_rows {} {
  variable back_gap
  variable min_pin_channel
  variable buffer_macro
  lassign [core] lx ly ux uy
  lassign [master_size $buffer_macro] width height
  set top0 [top_below $uy]
  set top3 [top_above [expr {$ly + $height}]]
  set middle [expr {($top0 - $height + $top3) / 2.0}]
  set top1 [top_above [expr {$middle + $back_gap / 2.0 + $height}]]
  set top2 [top_below [expr {$middle - $back_gap / 2.0}]]
  set bottoms {}
  foreach top [list $top0 $top1 $top2 $top3] { lappend bottoms [expr {$top - $height}] }
  set upper_channel [expr {[lindex $bottoms 0] - $top1}]
  set lower_channel [expr {[lindex $bottoms 2] - $top3}]
  if {$upper_channel < $min_pin_channel || $lower_channel < $min_pin_channel} {
    error "plan: pin channels of $upper_channel and $lower_channel um are below $min_pin_channel um; the core is too low for four buffer rows"
  }
  return $bottoms
}

# West edge of each buffer column
proc ::plan::buffer_columns {} {
  variable lane_strip
  variable column_gap
  variable buffer_macro
  lassign [core] lx
  lassign [master_size $buffer_macro] width
  set west [site_x [expr {$lx + $lane_strip}]]
  return [list $west [site_x [expr {$west + $width + $column_gap}] ceil]]
}
