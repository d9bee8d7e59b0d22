# Pinite-TEQ timing repair after the clock tree

# Read the constraints again with the built tree, so that port delays count from the mean arrival
set ::clock_tree_built 1
source $::env(PINITE_SDC)
estimate_parasitics -placement
report_tns
report_wns

# Hang the SRAM clock pins and the clock muxes' test inputs on the nearest register leaf
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_clk_core_regs [$inst getName]]} {
    lappend leaves $inst
  }
}
if {[llength $leaves] == 0} { error "post_cts: no register leaf in the clk_core tree" }
foreach parked $::pinite_parked_pins {
  lassign $parked inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set distance 1e18
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $leaf
    }
  }
  $iterm connect [[$nearest findITerm X] getNet]
}
puts "post_cts: [llength $::pinite_parked_pins] pins hung on [llength $leaves] register leaves"
estimate_parasitics -placement

# Mean late arrival of clk_core at its register and SRAM clock pins. With both corners
# loaded the late arrival is the slow corner's, so the 5% late derate is divided out.
proc core_mean_arrival {} {
  set pins [all_registers -clock_pins]
  foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
    lappend pins {*}[get_pins [get_full_name $cell]/clk*]
  }
  set sum 0.0
  set count 0
  foreach pin $pins {
    if {[string match sky130_fd_sc_hd__dlxtn* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set names {}
    foreach clock [get_property $pin clocks] { lappend names [get_name $clock] }
    if {"clk_core" ni $names} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [list [expr {$sum / $count / 1.05}] $count]
}

# Drive the clk_core trunk from a clkbuf_16 beside the south pin, then pad the root up to the
# middle of the 3.2 to 3.5 ns insertion window. The port's buf_2 driving cell would otherwise drive
# the long wire to the tree's root with a 2.4 ns slew at the slow corner. Each cell goes between the
# port and the tree, so every sink sees it.
set port [$block findBTerm clk_core]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [$port_box xCenter]
set port_y [expr {[$port_box yCenter] + 20000}]
set target 3.35
set pad_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.86
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.46
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.31
  sky130_fd_sc_hd__clkbuf_2 0.16
}
lassign [core_mean_arrival] mean sinks
puts [format "post_cts: clk_core mean insertion %.3f ns at %d pins from the tree builder" $mean $sinks]
set pads 0
while {$pads == 0 || ($pads < 12 && $target - $mean > 0.08)} {
  set deficit [expr {$target - $mean}]
  set cell sky130_fd_sc_hd__clkbuf_2
  if {$pads == 0} {
    set cell sky130_fd_sc_hd__clkbuf_16
  } else {
    foreach {name delay} $pad_cells {
      if {$delay <= $deficit + 0.08} {
        set cell $name
        break
      }
    }
  }
  insert_buffer -net [[$port getNet] getName] -buffer_cell $cell -buffer_name clk_core_pad_$pads
  set port_loads [[$port getNet] getITerms]
  if {[llength $port_loads] != 1} { error "post_cts: clk_core drives [llength $port_loads] pins after padding" }
  set instance [[lindex $port_loads 0] getInst]
  $instance setLocation $port_x [expr {$port_y + 5440 * $pads}]
  $instance setPlacementStatus PLACED
  [[$instance findITerm X] getNet] setSigType CLOCK
  estimate_parasitics -placement
  lassign [core_mean_arrival] mean sinks
  puts [format "post_cts: %s (%s), clk_core mean insertion %.3f ns" [$instance getName] $cell $mean]
  incr pads
}
puts "post_cts: $pads cells at the clk_core root"

# Balance the leaves, then report the mean again
source $::env(FLOW_SCRIPTS_DIR)/clock_balance.tcl
estimate_parasitics -placement
lassign [core_mean_arrival] mean sinks
puts [format "post_cts: clk_core mean insertion %.3f ns after balancing" $mean]

# Read the constraints again, so that the port references follow the padded tree
source $::env(PINITE_SDC)
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns

# Keep the padded tree before repair, which can be stopped
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Repair setup and hold, then legalize
repair_timing_helper
source $::env(FLOW_SCRIPTS_DIR)/conb_padding.tcl
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
