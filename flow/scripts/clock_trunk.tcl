# clk_core trunk

# ORFS sources this hook inside a procedure, and the procedures below share these
global block buffer_master macro_boxes span port_x port_y root_nets chain_count tap_nets

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set tap_sinks $::env(PINITE_TAP_SINKS)
set dbu [$block getDbUnitsPerMicron]
set span [expr {int($::env(PINITE_TRUNK_SPAN) * $dbu)}]
set tap_nets {}

# Find the port and the clock gates of the branches
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [$port_box xCenter]
set port_y [expr {[$port_box yCenter] + 10 * $dbu}]
set free_sinks {}
set gate_pins {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend free_sinks $iterm
  }
}
puts "clock_trunk: [llength $free_sinks] free clk_core sinks, [llength $gate_pins] branch clock gates"

# Macro outlines with their halo, so that no trunk buffer lands on an SRAM
set halo [expr {12 * $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc clear_of_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# Name each net apart from its driver, since Verilog readers reject a wire and a cell of one name
proc add_buffer {name x y input_net} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  lassign [clear_of_macros $x $y] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

# Cluster the free sinks by location. The seeds are spread by farthest point from the port,
# so that the result repeats from run to run.
set points {}
foreach iterm $free_sinks {
  lassign [$iterm getAvgXY] found x y
  lappend points [list $x $y]
}
set count [expr {max(1, int(ceil(double([llength $points]) / $tap_sinks)))}]
set centers [list [list $port_x $port_y]]
set nearest {}
foreach point $points { lappend nearest 1e18 }
for {set k 1} {$k <= $count} {incr k} {
  lassign [lindex $centers end] cx cy
  set best -1
  set best_distance -1
  for {set i 0} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i] x y
    set d [expr {min([lindex $nearest $i], abs($x - $cx) + abs($y - $cy))}]
    lset nearest $i $d
    if {$d > $best_distance} {
      set best_distance $d
      set best $i
    }
  }
  lappend centers [lindex $points $best]
}
set centers [lrange $centers 1 end]
for {set round 0} {$round < 25} {incr round} {
  set members {}
  foreach center $centers { lappend members {} }
  for {set i 0} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i] x y
    set best 0
    set best_distance 1e18
    for {set k 0} {$k < [llength $centers]} {incr k} {
      lassign [lindex $centers $k] cx cy
      set d [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$d < $best_distance} {
        set best_distance $d
        set best $k
      }
    }
    lset members $best [concat [lindex $members $best] $i]
  }
  for {set k 0} {$k < [llength $centers]} {incr k} {
    set indices [lindex $members $k]
    if {[llength $indices] == 0} continue
    set xs {}
    set ys {}
    foreach i $indices {
      lappend xs [lindex $points $i 0]
      lappend ys [lindex $points $i 1]
    }
    # Take the median, which keeps a tap inside a region split by macros
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set middle [expr {[llength $xs] / 2}]
    lset centers $k [list [lindex $xs $middle] [lindex $ys $middle]]
  }
}

# Split each region of more than 1.4 times the planned sinks in two across its longer side,
# since a large region needs another level below its tap and sets the late end of the tree
set split_limit [expr {1.4 * $tap_sinks}]
set split 1
while {$split} {
  set split 0
  for {set k 0} {$k < [llength $centers]} {incr k} {
    set indices [lindex $members $k]
    if {[llength $indices] <= $split_limit} continue
    set xs [lsort -real [lmap i $indices {lindex $points $i 0}]]
    set ys [lsort -real [lmap i $indices {lindex $points $i 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -real -index 1 [lmap i $indices {list $i [lindex $points $i $axis]}]]
    set half [expr {[llength $sorted] / 2}]
    set parts [list [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}] \
      [lmap item [lrange $sorted $half end] {lindex $item 0}]]
    set part_centers {}
    foreach part $parts {
      set part_xs [lsort -real [lmap i $part {lindex $points $i 0}]]
      set part_ys [lsort -real [lmap i $part {lindex $points $i 1}]]
      set middle [expr {[llength $part_xs] / 2}]
      lappend part_centers [list [lindex $part_xs $middle] [lindex $part_ys $middle]]
    }
    lset members $k [lindex $parts 0]
    lset centers $k [lindex $part_centers 0]
    lappend members [lindex $parts 1]
    lappend centers [lindex $part_centers 1]
    puts "clock_trunk: region $k of [llength $indices] sinks split in two"
    set split 1
  }
}

# Drive the trunk from three clkbuf_16 beside the south pin, each taking every third chain. One
# root with all 30 chains on it took 0.50 ns at the slow corner, common to every sink.
set root_nets {}
set chain_count 0
foreach root_name {clk_core_root clk_core_root_1 clk_core_root_2} {
  set root_inst [odb::dbInst_create $block $buffer_master $root_name]
  $root_inst setLocation $port_x $port_y
  $root_inst setPlacementStatus PLACED
  [$root_inst findITerm A] connect $port_net
  set root_net [odb::dbNet_create $block ${root_name}_net]
  $root_net setSigType CLOCK
  [$root_inst findITerm X] connect $root_net
  lappend root_nets $root_net
}

# Run a chain of clkbuf_16 from the root toward a target, north first and then east or west,
# with a repeater at most every hop_span um. With a tap, the chain ends in a buffer at the
# target; without one, the last repeater drives the target pin itself. With a landing buffer,
# the last hop ends in a clkbuf_16 ahead of the tap, so that the delay cells that balancing puts
# ahead of the tap sit on a short net.
proc add_chain {name tx ty with_tap {source ""} {hop_span ""} {landing 0}} {
  if {$source eq ""} {
    set source [lindex $::root_nets [expr {$::chain_count % [llength $::root_nets]}]]
    incr ::chain_count
  }
  if {$hop_span eq ""} { set hop_span $::span }
  set distance [expr {abs($tx - $::port_x) + abs($ty - $::port_y)}]
  set stages [expr {max(1, int(ceil(double($distance) / $hop_span)))}]
  # The drive buffer sits PINITE_DRIVE_RISE um north of the pin and up to PINITE_DRIVE_FAN um
  # toward the target, so that the first hop leaves above the south edge: on run r11, 15 hops that
  # started in the rows at the pin, where global routing had planned met5 along the die edge, were
  # detail-routed on met1 and met2 for up to 1,073 um.
  set fan [expr {$::env(PINITE_DRIVE_FAN) * [$::block getDbUnitsPerMicron]}]
  set drive_x [expr {$::port_x + max(-$fan, min($fan, $tx - $::port_x))}]
  set drive_y [expr {$::port_y + $::env(PINITE_DRIVE_RISE) * [$::block getDbUnitsPerMicron]}]
  set net [add_buffer ${name}_drive $drive_x $drive_y $source]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set along [expr {double($distance) * $stage / $stages}]
    set rise [expr {abs($ty - $::port_y)}]
    if {$along <= $rise} {
      set x $::port_x
      set y [expr {$::port_y + ($ty > $::port_y ? $along : -$along)}]
    } else {
      set y $ty
      set x [expr {$::port_x + ($tx > $::port_x ? 1 : -1) * ($along - $rise)}]
    }
    set net [add_buffer ${name}_repeat_$stage $x $y $net]
  }
  if {$landing} {
    set net [add_buffer ${name}_land $tx $ty $net]
    incr stages
  }
  if {$with_tap} {
    set net [add_buffer $name $tx $ty $net]
    incr stages
  }
  return [list $net $stages]
}

proc median_location {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -real $xs] $middle] [lindex [lsort -real $ys] $middle]]
}

# Move each cluster to its tap
for {set k 0} {$k < [llength $centers]} {incr k} {
  set indices [lindex $members $k]
  if {[llength $indices] == 0} continue
  lassign [lindex $centers $k] tx ty
  lassign [add_chain clk_core_tap_$k $tx $ty 1] net stages
  foreach i $indices {
    set iterm [lindex $free_sinks $i]
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
  puts [format "clock_trunk: tap %d at (%.0f, %.0f) um, %d sinks, %d trunk stages" \
    $k [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}] [llength $indices] $stages]
}

# Give each SRAM clock pin and clock mux test input a chain of its own, ending in a landing
# buffer and a tap beside the pin. The two clock pins of an SRAM lie on opposite sides of the
# macro. The chains hang on a side root on the port, which keeps their 25 drivers off the trunk
# roots. They arrive early, and clock_balance.tcl delays them to the registers' arrival.
#
# Their hops are kept to PINITE_SIDE_SPAN. A 1,600 um hop into a delay cell, whose gate area is a
# quarter of a clkbuf_16's, took 22 antenna diodes and was rerouted on met1 (1.27 ns of slew); a
# hop that ends in a clkbuf_16 needs few diodes or none.
set side_span [expr {int($::env(PINITE_SIDE_SPAN) * $dbu)}]
set side_root [add_buffer clk_core_side_root $port_x $port_y $port_net]
set sram_count 0
set test_count 0
foreach parked $::pinite_parked_pins {
  lassign $parked inst_name pin_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  if {[[$inst getMaster] isBlock]} {
    lassign [add_chain clk_core_sram_$sram_count $x $y 1 $side_root $side_span 1] net stages
    incr sram_count
  } else {
    lassign [add_chain clk_core_test_$test_count $x $y 1 $side_root $side_span 1] net stages
    incr test_count
  }
  $iterm connect $net
}
set ::pinite_parked_pins {}
puts "clock_trunk: $sram_count SRAM clock pins and $test_count clock mux test inputs on chains of their own"

# Split each branch clock gate's registers into regions of about PINITE_TAP_SINKS by location,
# and give every region a copy of the gate at its middle, on the same enable and test inputs.
# Below one gate, the tree builder needed five levels of buffers for 1,100 registers, which set
# the late end of the tree. Each gate copy gets a chain of its own, whose last repeater drives it.
proc split_loads {loads count} {
  set parts [list $loads]
  while {[llength $parts] < $count} {
    set parts [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $parts]
    set largest [lindex $parts 0]
    set placed {}
    foreach load $largest {
      lassign [$load getAvgXY] found x y
      lappend placed [list $x $y $load]
    }
    set xs [lsort -real [lmap item $placed {lindex $item 0}]]
    set ys [lsort -real [lmap item $placed {lindex $item 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set placed [lsort -real -index $axis $placed]
    set half [expr {[llength $placed] / 2}]
    set parts [lreplace $parts 0 0 \
      [lmap item [lrange $placed 0 [expr {$half - 1}]] {lindex $item 2}] \
      [lmap item [lrange $placed $half end] {lindex $item 2}]]
  }
  return $parts
}

set gate_count 0
set gate_index 0
foreach iterm $gate_pins {
  set gate [$iterm getInst]
  set output [$gate findITerm GCLK]
  set loads {}
  foreach load [[$output getNet] getITerms] {
    if {![$load isOutputSignal]} { lappend loads $load }
  }
  set copies [expr {max(1, int(round(double([llength $loads]) / $tap_sinks)))}]
  set part_index 0
  foreach part [split_loads $loads $copies] {
    if {$part_index == 0} {
      set copy $gate
      set gclk_net [$output getNet]
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] clk_core_gate_${gate_index}_copy_$part_index]
      foreach pin [$gate getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
        [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
      }
      set gclk_net [odb::dbNet_create $block clk_core_gate_${gate_index}_copy_${part_index}_net]
      $gclk_net setSigType CLOCK
      [$copy findITerm GCLK] connect $gclk_net
      foreach load $part {
        $load disconnect
        $load connect $gclk_net
      }
    }
    lassign [median_location $part] gx gy
    lassign [clear_of_macros $gx $gy] gx gy
    $copy setLocation [expr {int($gx)}] [expr {int($gy)}]
    $copy setPlacementStatus PLACED
    lassign [add_chain clk_core_gate_$gate_count $gx $gy 0] net stages
    incr gate_count
    [$copy findITerm CLK] disconnect
    [$copy findITerm CLK] connect $net
    lappend tap_nets [$gclk_net getName]
    puts [format "clock_trunk: gate %s at (%.0f, %.0f) um, %d loads, %d trunk stages" \
      [$copy getName] [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}] [llength $part] $stages]
    incr part_index
  }
  incr gate_index
}

# Add the lane and register clock nets, which sit behind their clock muxes
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name eq "clk_core" || [get_clocks -quiet $name] eq ""} continue
  foreach iterm [[$bterm getNet] getITerms] {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend tap_nets [[$output getNet] getName] }
    }
  }
}

# Hand the tap nets to the tree builder, so that it builds below the taps only
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tap_nets]}"
puts "clock_trunk: [llength $tap_nets] nets for the tree builder"
