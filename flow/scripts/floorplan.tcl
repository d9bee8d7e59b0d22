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

# Size the core from the utilization at the planned aspect ratio
set utilization [expr {$::env(PINITE_UTILIZATION) / 100.0}]
set aspect $::env(PINITE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [::plan::microns [$site getWidth]]
set row_height [::plan::microns [$site getHeight]]
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]

# Leave a margin of about 10 um for the pins
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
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
