# Pinite-TEQ macro placement

source $::env(FLOW_SCRIPTS_DIR)/plan.tcl
set block [ord::get_db_block]
lassign [::plan::core] core_lx core_ly core_ux core_uy

proc ::plan::place {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "macro_place: no instance $name" }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro_place: %s at %.3f %.3f %s" $name $x $y $orientation]
  return $inst
}

# Keep cells a few microns off every macro edge
proc ::plan::keep_out {inst width} {
  set box [$inst getBBox]
  set margin [dbu $width]
  odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

proc ::plan::soft_blockage {lx ly ux uy} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]]
  $blockage setSoft
  puts [format "macro_place: soft blockage %.1f %.1f %.1f %.1f" $lx $ly $ux $uy]
}

# Place the buffer block. Rows 0 and 2 face south and rows 1 and 3 north, so pairs share a pin channel.
set rows [::plan::buffer_rows]
set columns [::plan::buffer_columns]
lassign [::plan::master_size $::plan::buffer_macro] buffer_width buffer_height
set macros {}
foreach branch {0 1 2 3} {
  set orientation [expr {$branch % 2 ? "MX" : "R0"}]
  foreach ram {even odd} x $columns {
    lappend macros [::plan::place u_block_buffer_${branch}/u_ram_${ram}/u_macro $x [lindex $rows $branch] $orientation]
  }
}

# Place the soft-symbol macro north-east with its read port facing south
set soft_master [[[$block findInst u_soft_memory/u_macro] getMaster] getName]
lassign [::plan::master_size $soft_master] width height
set x [::plan::site_x [expr {$core_ux - $::plan::east_clearance - $width}]]
set top [::plan::top_below [expr {$core_uy - $::plan::edge_clearance}]]
lappend macros [::plan::place u_soft_memory/u_macro $x [expr {$top - $height}] MX]

# Place the channel-state macro south-east with its read port facing north
set state_master [[[$block findInst u_channel_state/u_macro] getMaster] getName]
lassign [::plan::master_size $state_master] width height
set x [::plan::site_x [expr {$core_ux - $::plan::east_clearance - $width}]]
set top [::plan::top_above [expr {$core_ly + $::plan::edge_clearance + $height}]]
lappend macros [::plan::place u_channel_state/u_macro $x [expr {$top - $height}] R0]

# Keep-outs around every macro
foreach inst $macros {
  ::plan::keep_out $inst 4.0
  $inst setPlacementStatus FIRM
}

# Keep the placer out of the channel mouths, where global routing overflows
set west [lindex $columns 0]
set east [expr {[lindex $columns 1] + $buffer_width}]
set mouth 30.0
::plan::soft_blockage [expr {$west + $buffer_width}] $core_ly [lindex $columns 1] $core_uy
::plan::soft_blockage $west [expr {[lindex $rows 2] + $buffer_height}] $east [lindex $rows 1]
foreach upper {0 2} {
  set channel_ly [expr {[lindex $rows [expr {$upper + 1}]] + $buffer_height}]
  set channel_uy [lindex $rows $upper]
  ::plan::soft_blockage [expr {$west - $mouth}] $channel_ly $west $channel_uy
  ::plan::soft_blockage $east $channel_ly [expr {$east + $mouth}] $channel_uy
}

# Keep standard cells out of the strip north of the soft-symbol macro and the channel on its west
# side, where its write pins are. Placed freely, the soft mapper's squaring registers sat in that
# strip, so its squaring stage ran round the macro's west side (routes 1.9 to 2.5 times their
# Manhattan length) and left functional setup with 10 ps once routed. An inclusive region south of
# the macro would serve too, but global placement counts every fixed cell of the core into a
# region's area and diverged (GPL-0305). Now only the registered write crosses to the macro's pins.
set soft_box [[$block findInst u_soft_memory/u_macro] getBBox]
set soft_lx [::plan::microns [$soft_box xMin]]
set soft_ly [::plan::microns [$soft_box yMin]]
set soft_uy [::plan::microns [$soft_box yMax]]
::plan::soft_blockage [expr {$soft_lx - 80.0}] $soft_uy $core_ux $core_uy
::plan::soft_blockage [expr {$soft_lx - 80.0}] $soft_ly $soft_lx $soft_uy
