# Pinite-TEQ pins

source $::env(FLOW_SCRIPTS_DIR)/plan.tcl
set block [ord::get_db_block]
lassign [::plan::core] core_lx core_ly core_ux core_uy
set die [$block getDieArea]
set die_ux [::plan::microns [$die xMax]]
set die_uy [::plan::microns [$die yMax]]
set placed {}

proc ::plan::ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  if {![llength $names]} { error "pins: no port matches $pattern" }
  return [lsort -dictionary $names]
}

# Place names in order along one edge, from a start point at a pitch
proc ::plan::edge_pins {names edge start pitch} {
  upvar 1 placed placed die_ux die_ux die_uy die_uy
  set position $start
  foreach name $names {
    switch $edge {
      west { place_pin -pin_name $name -layer met3 -location [list 0 $position] -pin_size {0.8 0.3} -force_to_die_boundary }
      east { place_pin -pin_name $name -layer met3 -location [list $die_ux $position] -pin_size {0.8 0.3} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer met2 -location [list $position $die_uy] -pin_size {0.3 0.8} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer met2 -location [list $position 0] -pin_size {0.3 0.8} -force_to_die_boundary }
    }
    lappend placed $name
    set position [expr {$position + $pitch}]
  }
}

# Lanes on the west edge, each beside its own buffer row, lane 0 northmost
set rows [::plan::buffer_rows]
lassign [::plan::master_size $::plan::buffer_macro] buffer_width buffer_height
set order_file [open $::env(RESULTS_DIR)/pinite_teq_west_pins.csv w]
puts $order_file "pin,lane,y_um"
foreach lane {0 1 2 3} {
  set names [list lane${lane}_valid lane${lane}_marker]
  lappend names {*}[lreverse [::plan::ports "lane${lane}_data*"]]
  lappend names lane${lane}_rst_n lane${lane}_clk
  set pitch 10.0
  set centre [expr {[lindex $rows $lane] + $buffer_height / 2.0}]
  set start [expr {$centre + $pitch * ([llength $names] - 1) / 2.0}]
  ::plan::edge_pins $names west $start -$pitch
  foreach name $names {
    set box [[[$block findBTerm $name] getBPins] getBBox]
    puts $order_file [format "%s,%d,%.3f" $name $lane [expr {[::plan::microns [expr {[$box yMin] + [$box yMax]}]] / 2.0}]]
  }
}
close $order_file

# Decoder links on the east edge, LLRs above the middle and a priori below
set middle [expr {($core_ly + $core_uy) / 2.0}]
set llr_names [list llr_valid llr_first llr_block {*}[::plan::ports "llr_pass*"] llr_last_pass {*}[::plan::ports "llr_data*"]]
::plan::edge_pins $llr_names east [expr {$middle + 5.0}] 5.0
set apr_names [list apr_valid apr_first apr_block {*}[::plan::ports "apr_data*"]]
::plan::edge_pins $apr_names east [expr {$middle - 5.0}] -5.0

# Register port on the north edge, east half
set register_names [list reg_clk reg_rst_n reg_req reg_write {*}[::plan::ports "reg_addr*"] \
  {*}[::plan::ports "reg_wdata*"] reg_ack {*}[::plan::ports "reg_rdata*"]]
set pitch 8.0
set centre [expr {(3.0 * $core_ux + $core_lx) / 4.0}]
::plan::edge_pins $register_names north [expr {$centre - $pitch * ([llength $register_names] - 1) / 2.0}] $pitch

# Core clock at the south centre, with reset and test ports to the west and scan outputs to the east
set centre [expr {($core_lx + $core_ux) / 2.0}]
::plan::edge_pins {clk_core} south $centre 10.0
::plan::edge_pins [list core_rst_n test_mode scan_en {*}[::plan::ports "scan_in*"]] south [expr {$centre - 10.0}] -10.0
::plan::edge_pins [::plan::ports "scan_out*"] south [expr {$centre + 10.0}] 10.0

# Check that every port has a side
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} { error "pins: port [$bterm getName] has no side in the plan" }
}
puts "pins: [llength $placed] ports placed, west order in $::env(RESULTS_DIR)/pinite_teq_west_pins.csv"
