# Pinite-TEQ floorplan

source $::env(FLOW_SCRIPTS_DIR)/plan.tcl
set block [ord::get_db_block]

# Measure the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[::plan::microns [$master getWidth]] * [::plan::microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the die outline of RTL freeze, so that a late netlist change cannot move it
set site [[lindex [$block getRows] 0] getSite]
set site_width [::plan::microns [$site getWidth]]
set row_height [::plan::microns [$site getHeight]]
set die_width $::env(PINITE_DIE_WIDTH)
set die_height $::env(PINITE_DIE_HEIGHT)

# Leave a margin of about 10 um for the pins
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
foreach {size step name} [list $core_width $site_width "core width" $core_height $row_height "core height"] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "floorplan: $name $size um is off the site grid"
  }
}
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

set achieved [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $achieved]
puts [format "floorplan: die %.2f x %.2f um" $die_width $die_height]

# Pins
source $::env(PINITE_PINS_TCL)
