# Pinite-TEQ timing repair after the clock tree

# Read the constraints again with the built tree, so that port delays count from the mean arrival
set ::clock_tree_built 1
source $::env(PINITE_SDC)
estimate_parasitics -placement
report_tns
report_wns

# Give clock pins that the tree builder left on a branch net a leaf buffer of their own.
# The builder hangs a few registers on its upper levels, where the slew at the slow corner
# reaches 0.45 ns. The pins of one net are split in halves across their longer side until a
# group holds at most 8 pins within 60 um, and each group gets a clkbuf_16 at its centroid,
# moved off any SRAM.
proc split_pins {placed} {
  set xs [lsort -real [lmap item $placed {lindex $item 0}]]
  set ys [lsort -real [lmap item $placed {lindex $item 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set limit [expr {60 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {[llength $placed] <= 8 && max($width, $height) <= $limit} { return [list $placed] }
  set placed [lsort -real -index [expr {$width >= $height ? 0 : 1}] $placed]
  set half [expr {[llength $placed] / 2}]
  return [concat [split_pins [lrange $placed 0 [expr {$half - 1}]]] [split_pins [lrange $placed $half end]]]
}

set block [ord::get_db_block]
set leaf_slew $::env(PINITE_LEAF_SLEW)
set slow_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $leaf_slew} continue
  set net [get_nets -of_objects $pin]
  if {$net eq ""} continue
  dict lappend slow_pins [get_full_name $net] $pin
}
set leaf_buffers 0
dict for {net pins} $slow_pins {
  set placed {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend placed [list $x $y $pin]
  }
  foreach group [split_pins $placed] {
    set sum_x 0.0
    set sum_y 0.0
    set loads {}
    foreach item $group {
      lassign $item x y pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend loads $pin
    }
    lassign [clear_of_macros [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] x y
    set location [list [expr {$x / [$block getDbUnitsPerMicron]}] [expr {$y / [$block getDbUnitsPerMicron]}]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $loads -net $net \
      -buffer_name clock_leaf_$leaf_buffers -location $location
    incr leaf_buffers
  }
}
puts "post_cts: [dict size $slow_pins] clock nets with pins over $leaf_slew ns, $leaf_buffers leaf buffers added"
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

# Balance the taps and leaves, then pad the root
lassign [core_mean_arrival] mean sinks
puts [format "post_cts: clk_core mean insertion %.3f ns at %d pins from the tree builder" $mean $sinks]
source $::env(FLOW_SCRIPTS_DIR)/clock_balance.tcl
estimate_parasitics -placement
lassign [core_mean_arrival] mean sinks
puts [format "post_cts: clk_core mean insertion %.3f ns after balancing" $mean]

# Pad the clk_core root up to PINITE_CLOCK_TARGET, the middle of the insertion window as
# placement parasitics see it. Each cell goes between the port and the trunk root, so every
# sink sees it.
set port [$block findBTerm clk_core]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [$port_box xCenter]
set port_y [expr {[$port_box yCenter] + 20000}]
set target $::env(PINITE_CLOCK_TARGET)
set pad_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.86
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.46
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.31
  sky130_fd_sc_hd__clkbuf_2 0.16
}
set pads 0
while {$pads < 12 && $target - $mean > 0.08} {
  set deficit [expr {$target - $mean}]
  set cell sky130_fd_sc_hd__clkbuf_2
  foreach {name delay} $pad_cells {
    if {$delay <= $deficit + 0.08} {
      set cell $name
      break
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

# Read the constraints again, so that the port references follow the padded tree
source $::env(PINITE_SDC)
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns

# Keep the padded tree before repair, which can be stopped
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Buffer long SRAM inputs at the pin. An SRAM input has 0.06 um2 of gate, so even with diodes at
# the rule's limit only about 700 um2 of metal side area may hang on it, some 270 um of met5, and
# detailed routing could not repair such a net in five antenna rounds. A net whose driver is over
# 200 um away gets a buf_6 beside the pin, whose gate is eight times larger.
set sram_buffers 0
set limit [expr {200 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq "" || [string match *__conb_* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} continue
    lassign [clear_of_macros $x $y] x y
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} { error "post_cts: no single pin [$inst getName]/[[$iterm getMTerm] getName]" }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 -load_pins $pin \
      -buffer_name sram_input_buffer_$sram_buffers \
      -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    incr sram_buffers
  }
}
puts "post_cts: $sram_buffers SRAM inputs buffered at the pin"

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
