# clk_core leaf balancing

# Group the clk_core register and SRAM clock pins by the net that drives them, with the late
# arrival at the slow corner of each. Lockup latches hold shift data only and are left out.
proc clock_sink_groups {} {
  set pins [all_registers -clock_pins]
  foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
    lappend pins {*}[get_pins [get_full_name $cell]/clk*]
  }
  set groups [dict create]
  foreach pin $pins {
    if {[string match sky130_fd_sc_hd__dlxtn* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set names {}
    foreach clock [get_property $pin clocks] { lappend names [get_name $clock] }
    if {"clk_core" ni $names} continue
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] [list [get_property $pin arrival_max_rise] $pin]
  }
  return $groups
}

# Collect the clk_core sinks below each trunk tap, walking down through the tree's buffers
proc tap_sinks {tap} {
  set sinks {}
  set nets [list [get_nets -of_objects [get_pins $tap/X]]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[regexp {__clk(buf|dlybuf)} [get_property $cell ref_name]]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

# Delay each early trunk tap as a whole first, by delay cells ahead of the tap buffer,
# which costs far fewer cells than delaying each of its leaves
estimate_parasitics -placement
set arrivals {}
dict for {net members} [clock_sink_groups] {
  foreach member $members { lappend arrivals [lindex $member 0] }
}
set arrivals [lsort -real $arrivals]
set late [lindex $arrivals [expr {int(0.995 * ([llength $arrivals] - 1))}]]
set tap_goal [expr {$late - 1.05 * $::env(PINITE_CLOCK_WINDOW) * 0.75}]
set tap_cells 0
foreach tap [[ord::get_db_block] getInsts] {
  if {![regexp {^clk_core_(tap|sram|test)_[0-9]+$} [$tap getName]]} continue
  set sum 0.0
  set count 0
  foreach pin [tap_sinks [$tap getName]] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} continue
  set deficit [expr {0.8 * ($tap_goal - $sum / $count)}]
  set cells {}
  while {$deficit > 0.12} {
    set cell sky130_fd_sc_hd__clkbuf_2
    set delay 0.16
    foreach {name value} {
      sky130_fd_sc_hd__clkdlybuf4s50_2 0.86
      sky130_fd_sc_hd__clkdlybuf4s25_2 0.46
      sky130_fd_sc_hd__clkdlybuf4s18_2 0.31
    } {
      if {$value <= $deficit + 0.05} {
        set cell $name
        set delay $value
        break
      }
    }
    lappend cells $cell
    set deficit [expr {$deficit - $delay}]
  }
  # Put a register tap's delay cells at the start of its chain, beside the drive buffer, so that
  # every long hop of the chain ends in a clkbuf_16. An SRAM or test chain has a landing buffer,
  # and its delay cells go on the short net between that buffer and the tap.
  set target [get_pins [$tap getName]/A]
  set location {}
  set drive [[ord::get_db_block] findInst [$tap getName]_drive]
  if {[string match clk_core_tap_* [$tap getName]] && $drive ne "NULL"} {
    set target [get_pins [$drive getName]/A]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$drive getLocation] x y
    set location [list -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  }
  foreach cell $cells {
    insert_buffer -buffer_cell $cell -load_pins $target -buffer_name clk_core_tap_delay_$tap_cells {*}$location
    incr tap_cells
  }
  puts [format "clock_balance: %s, %d sinks, mean late arrival %.3f ns, %d delay cells" [$tap getName] $count [expr {$sum / $count}] [llength $cells]]
}
puts "clock_balance: $tap_cells delay cells ahead of the trunk taps"

# Delay each early group into the window below the late end of the tree, aiming at its middle,
# which keeps the mean insertion half a window below the late end. A group that is the whole load of a
# clock buffer gets the delay cells ahead of that buffer. A group that shares its net with
# other tree cells first gets its own clkbuf_8 or clkbuf_16 at its centroid. Each round corrects
# only part of the shortfall, because the cells also load the tree above them.
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.86
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.46
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.31
  sky130_fd_sc_hd__clkbuf_2 0.16
}
set window [expr {1.05 * $::env(PINITE_CLOCK_WINDOW)}]
set balance_cells 0
for {set round 0} {$round < 5} {incr round} {
  estimate_parasitics -placement
  set groups [clock_sink_groups]
  set arrivals {}
  dict for {net members} $groups {
    foreach member $members { lappend arrivals [lindex $member 0] }
  }
  set arrivals [lsort -real $arrivals]
  if {$round == 0} {
    set late [lindex $arrivals [expr {int(0.995 * ([llength $arrivals] - 1))}]]
    set low [expr {$late - $window}]
    set goal [expr {$late - $window / 2.0}]
  }
  puts [format "clock_balance: round %d, late arrival %.3f to %.3f ns, window %.3f to %.3f ns" \
    $round [lindex $arrivals 0] [lindex $arrivals end] $low $late]

  set added 0
  dict for {net members} $groups {
    set sum 0.0
    foreach member $members { set sum [expr {$sum + [lindex $member 0]}] }
    set mean [expr {$sum / [llength $members]}]
    if {$mean >= $low} continue
    set deficit [expr {0.6 * ($goal - $mean)}]
    set cells {}
    while {$deficit > 0.12} {
      set cell sky130_fd_sc_hd__clkbuf_2
      set delay 0.16
      foreach {name value} $delay_cells {
        if {$value <= $deficit + 0.05} {
          set cell $name
          set delay $value
          break
        }
      }
      lappend cells $cell
      set deficit [expr {$deficit - $delay}]
    }
    if {[llength $cells] == 0} continue

    set leaf_loads {}
    set tree_loads 0
    foreach load [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      if {[regexp {__(clk|dly|buf|inv|mux|sdlclkp|dlclkp)} [get_property [get_cells -of_objects $load] ref_name]]} {
        incr tree_loads
      } else {
        lappend leaf_loads $load
      }
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
    set alone [expr {$tree_loads == 0 && [regexp {__clk(buf|dlybuf)} [get_property $driver ref_name]]}]
    if {!$alone} {
      set cells [concat [expr {[llength $leaf_loads] > 6 ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__clkbuf_8"}] [lrange $cells 1 end]]
      set sum_x 0.0
      set sum_y 0.0
      foreach load $leaf_loads {
        lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set location [list [expr {$sum_x / [llength $leaf_loads] / 1000.0}] [expr {$sum_y / [llength $leaf_loads] / 1000.0}]]
    }
    foreach cell $cells {
      if {$alone} {
        set target [get_pins -of_objects $driver -filter "direction == input"]
        insert_buffer -buffer_cell $cell -load_pins $target -buffer_name clk_core_balance_$balance_cells
      } else {
        insert_buffer -buffer_cell $cell -load_pins $leaf_loads -net $net -buffer_name clk_core_balance_$balance_cells -location $location
        set target [lindex $leaf_loads 0]
        set alone 1
      }
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $target] -filter "direction == output"]]
      incr balance_cells
      incr added
    }
  }
  puts "clock_balance: round $round added $added cells"
  if {$added == 0} break
}
puts "clock_balance: $balance_cells cells in the clk_core tree"
