# Pinite-TEQ scan stitching

# ORFS sources this file inside a procedure, so the procedures below share
# state only through ::scan_tree.

# Trace a clock net back to its tree root
proc scan_clock_tree { net } {
  set name [$net getName]
  if { [info exists ::scan_tree($name)] } {
    return $::scan_tree($name)
  }
  set tree ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      set tree [expr { [$bterm getName] == "clk_core" ? "core" : [$bterm getName] }]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    set master [[$inst getMaster] getName]
    if { [regexp {^u_lane_clock_mux_(\d+)/} $inst_name -> lane] } {
      set tree lane$lane
      continue
    }
    if { [string match u_reg_clock_mux/* $inst_name] } {
      set tree reg
      continue
    }

    # Pass through clock gates and single-input cells
    set inputs {}
    if { [string match *lclkp* $master] } {
      set inputs [list [$inst findITerm CLK]]
    } else {
      foreach pin [$inst getITerms] {
        if { [$pin isInputSignal] } {
          lappend inputs $pin
        }
      }
    }
    if { [llength $inputs] == 1 && [[lindex $inputs 0] getNet] != "NULL" } {
      set tree [scan_clock_tree [[lindex $inputs 0] getNet]]
    } else {
      set tree $inst_name
    }
  }
  set ::scan_tree($name) $tree
  return $tree
}

# Find a point's index on a Hilbert curve stretched over the core
proc scan_hilbert { x y left bottom width height } {
  set side 1024
  set column [expr { min($side - 1, max(0, int(($x - $left) / $width * $side))) }]
  set row [expr { min($side - 1, max(0, int(($y - $bottom) / $height * $side))) }]
  set index 0
  for { set step [expr { $side / 2 }] } { $step > 0 } { set step [expr { $step / 2 }] } {
    set right [expr { ($column & $step) > 0 }]
    set up [expr { ($row & $step) > 0 }]
    incr index [expr { $step * $step * ((3 * $right) ^ $up) }]
    if { !$up } {
      if { $right } {
        set column [expr { $side - 1 - $column }]
        set row [expr { $side - 1 - $row }]
      }
      lassign [list $row $column] column row
    }
  }
  return $index
}

# Price a scan step, counting a change of clock tree as 1 mm of wire
proc scan_step { xs ys trees from to } {
  expr { abs([lindex $xs $from] - [lindex $xs $to]) + abs([lindex $ys $from] - [lindex $ys $to])
    + ([lindex $trees $from] eq [lindex $trees $to] ? 0.0 : 1000.0) }
}

# Shorten a chain by reversing segments of up to window flops that cross
proc scan_untangle { order window } {
  set count [llength $order]
  set xs [lmap record $order { lindex $record 1 }]
  set ys [lmap record $order { lindex $record 2 }]
  set trees [lmap record $order { lindex $record 3 }]
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set improved 0
    for { set i 0 } { $i < $count - 2 } { incr i } {
      set next [expr { $i + 1 }]
      set step [scan_step $xs $ys $trees $i $next]
      set last [expr { min($count - 1, $i + $window) }]
      for { set j [expr { $i + 2 }] } { $j <= $last } { incr j } {
        if { $j == $count - 1 } {
          set old $step
          set new [scan_step $xs $ys $trees $i $j]
        } else {
          set old [expr { $step + [scan_step $xs $ys $trees $j [expr { $j + 1 }]] }]
          set new [expr { [scan_step $xs $ys $trees $i $j] + [scan_step $xs $ys $trees $next [expr { $j + 1 }]] }]
        }
        if { $new < $old - 0.01 } {
          foreach list {order xs ys trees} {
            set $list [lreplace [set $list] $next $j {*}[lreverse [lrange [set $list] $next $j]]]
          }
          set step [scan_step $xs $ys $trees $i $next]
          set improved 1
        }
      }
    }
    if { !$improved } {
      break
    }
  }
  return $order
}

# Move each second stage of a synchronizer right behind its first stage
proc scan_pair { order } {
  set records [dict create]
  foreach record $order {
    dict set records [[lindex $record 0] getName] $record
  }
  set paired {}
  foreach record $order {
    set name [[lindex $record 0] getName]
    if {[dict exists $::scan_seconds $name] && [dict exists $records [dict get $::scan_seconds $name]]} continue
    lappend paired $record
    if {[dict exists $::scan_second_of $name] && [dict exists $records [dict get $::scan_second_of $name]]} {
      lappend paired [dict get $records [dict get $::scan_second_of $name]]
    }
  }
  if {[llength $paired] != [llength $order]} {
    error "scan: pairing synchronizer stages lost flops ([llength $paired] of [llength $order])"
  }
  return $paired
}

# Tell whether a flop is one of a pair of synchronizer stages
proc scan_in_pair { record } {
  set name [[lindex $record 0] getName]
  expr {[dict exists $::scan_second_of $name] || [dict exists $::scan_seconds $name]}
}

set scan_started [clock seconds]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chain_count $::env(PINITE_SCAN_CHAINS)
array unset ::scan_tree

# Check the scan ports
set enable_port [$block findBTerm scan_en]
if { $enable_port == "NULL" } {
  error "scan: the design has no scan_en port"
}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if { [$block findBTerm $port] == "NULL" } {
      error "scan: the design has no port $port"
    }
  }
}
set enable_net [$enable_port getNet]
if { $enable_net == "NULL" } {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Drive scan_en from the port buffer where placement added one
set enable_pins [$enable_net getITerms]
if { [llength $enable_pins] == 1 } {
  set enable_buffer [[lindex $enable_pins 0] getInst]
  if { [string match *buf* [[$enable_buffer getMaster] getName]] } {
    set enable_net [[$enable_buffer findITerm X] getNet]
  }
}

# Collect the flops and their clock trees
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [regexp {^sky130_fd_sc_hd__s(e)?df} $master_name] } {
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
      error "scan: [$inst getName] ($master_name) has no rising-edge clock"
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $micron }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $micron }]
    set tree [scan_clock_tree [$clock_pin getNet]]
    set first [regexp {(^|/)first_stage(\\?\[\d+\\?\])?\$} [$inst getName]]
    lappend flops [list $inst $x $y $tree $first]
  } elseif { [$master isSequential] && ![$master isBlock] && ![string match *lclkp* $master_name] } {
    lappend plain [$inst getName]
  }
}
puts "scan: [llength $flops] scan flops, [llength $plain] other sequential cells"
foreach name [lrange $plain 0 19] {
  puts "scan: not a scan flop: $name"
}

# Count each tree and find its centroid
set tree_count [dict create]
foreach record $flops {
  lassign $record inst x y tree
  if { ![dict exists $tree_count $tree] } {
    dict set tree_x $tree 0.0
    dict set tree_y $tree 0.0
  }
  dict incr tree_count $tree
  dict set tree_x $tree [expr { [dict get $tree_x $tree] + $x }]
  dict set tree_y $tree [expr { [dict get $tree_y $tree] + $y }]
}
dict for {tree count} $tree_count {
  puts [format "scan: tree %-8s %6d flops" $tree $count]
}

# Order the flops along a Hilbert curve over the core, keeping each small tree together
set core [$block getCoreArea]
set left [expr { [$core xMin] / double($micron) }]
set bottom [expr { [$core yMin] / double($micron) }]
set width [expr { [$core dx] / double($micron) }]
set height [expr { [$core dy] / double($micron) }]
set keyed {}
foreach record $flops {
  lassign $record inst x y tree
  set own [scan_hilbert $x $y $left $bottom $width $height]
  if { $tree == "core" } {
    set place $own
  } else {
    set center_x [expr { [dict get $tree_x $tree] / [dict get $tree_count $tree] }]
    set center_y [expr { [dict get $tree_y $tree] / [dict get $tree_count $tree] }]
    set place [scan_hilbert $center_x $center_y $left $bottom $width $height]
  }
  lappend keyed [list $place $tree $own $record]
}
set keyed [lsort -integer -index 2 $keyed]
set keyed [lsort -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]
set order_all [lmap item $keyed { lindex $item 3 }]

# Follow each synchronizer's first stage with its own second stage, so that the first stage
# drives one flop and nothing else, and never a lockup latch
set base_names [dict create]
foreach record $order_all {
  set name [[lindex $record 0] getName]
  dict set base_names [lindex [split $name "\$"] 0] $name
}
set ::scan_second_of [dict create]
foreach record $order_all {
  if {![lindex $record 4]} continue
  set name [[lindex $record 0] getName]
  if {![regexp {^(.*)first_stage(\\?\[\d+\\?\])?(\$.*)?$} $name -> prefix bit suffix]} {
    error "scan: cannot read the synchronizer stage name $name"
  }
  foreach candidate [list "${prefix}q$bit" "${prefix}second_stage$bit"] {
    if {[dict exists $base_names $candidate]} {
      dict set ::scan_second_of $name [dict get $base_names $candidate]
    }
  }
  if {![dict exists $::scan_second_of $name]} {
    error "scan: no second stage found for $name"
  }
}
set ::scan_seconds [dict create]
dict for {first second} $::scan_second_of { dict set ::scan_seconds $second $first }
set order_all [scan_pair $order_all]
puts "scan: [dict size $::scan_second_of] synchronizer first stages followed by their second stage"

# Reserve for each chain the free core-tree flops nearest its scan_in and scan_out ports, so that
# both port paths stay short and time against clk_core
set reserved [dict create]
set ends [dict create]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  foreach kind {in out} {
    set port_box [[lindex [[$block findBTerm "scan_${kind}\[$chain\]"] getBPins] 0] getBBox]
    set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2.0 / $micron }]
    set port_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2.0 / $micron }]
    set best ""
    set best_distance 1e30
    foreach record $order_all {
      lassign $record inst x y tree first
      if { $tree ne "core" || $first || [scan_in_pair $record] } continue
      set name [$inst getName]
      if { [dict exists $reserved $name] } continue
      set distance [expr { abs($x - $port_x) + abs($y - $port_y) }]
      if { $distance < $best_distance } {
        set best $record
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      error "scan: no free core-tree flop for scan_${kind}\[$chain\]"
    }
    dict set reserved [[lindex $best 0] getName] 1
    dict set ends $chain $kind $best
    puts [format "scan: chain %d %s flop %s at %.0f um from its port" $chain $kind [[lindex $best 0] getName] $best_distance]
  }
}
set order_all [lmap record $order_all {
  if { [dict exists $reserved [[lindex $record 0] getName]] } continue
  set record
}]

# Cut the curve into chains of equal length
set total [llength $order_all]
set base [expr { $total / $chain_count }]
set extra [expr { $total % $chain_count }]
set chains {}
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr { $base + ($chain < $extra ? 1 : 0) }]
  if {$chain == $chain_count - 1} {
    set length [expr { $total - $start }]
  } elseif {[lindex $order_all [expr { $start + $length - 1 }] 4]} {
    incr length
  }
  set order [scan_pair [scan_untangle [lrange $order_all $start [expr { $start + $length - 1 }]] 60]]
  incr start $length

  # Begin and end the chain on its reserved flops next to the ports
  set order [concat [list [dict get $ends $chain in]] $order [list [dict get $ends $chain out]]]
  lappend chains $order
}

# Stitch the chains
set lockup_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set report_lines {}
set lockup_total 0
set chain 0
foreach order $chains {
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set lockups {}
  set index 0
  foreach record $order {
    lassign $record inst x y tree

    # Hold the data in a lockup latch where the chain changes tree
    if { $previous != "" && [lindex $previous 3] != $tree } {
      set launch [lindex $previous 0]
      set latch_name "scan_lockup_${chain}_[llength $lockups]"
      set latch [odb::dbInst_create $block $lockup_master $latch_name]
      set latch_net [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      $latch setOrient [$launch getOrient]
      $latch setLocation [[$launch getBBox] xMax] [[$launch getBBox] yMin]
      $latch setPlacementStatus PLACED
      lappend lockups "$latch_name [lindex $previous 3]>$tree"
      set previous_net $latch_net
    }

    # Connect scan data and enable
    foreach {pin net} [list SCD $previous_net SCE $enable_net] {
      set iterm [$inst findITerm $pin]
      if { [$iterm getNet] != "NULL" } {
        $iterm disconnect
      }
      $iterm connect $net
    }
    set output [$inst findITerm Q]
    set previous_net [$output getNet]
    if { $previous_net == "NULL" } {
      set previous_net [odb::dbNet_create $block "scan_chain_${chain}_$index"]
      $output connect $previous_net
    }
    set previous $record
    incr index
  }

  # Take the tie cell and any port buffer off scan_out
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set net [$out_port getNet]
  $out_port disconnect
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1 } {
    set pin [lindex [$net getITerms] 0]
    if { $pin == "" } {
      odb::dbNet_destroy $net
      break
    }
    if { ![$pin isOutputSignal] } {
      break
    }
    set driver [$pin getInst]
    set driver_master [[$driver getMaster] getName]
    set input "NULL"
    set used 0
    if { [string match sky130_fd_sc_hd__conb* $driver_master] } {
      foreach other [$driver getITerms] {
        if { [$other isOutputSignal] && [$other getNet] != "NULL" && [$other getNet] != $net } {
          set used 1
        }
      }
    } elseif { [string match sky130_fd_sc_hd__*buf* $driver_master] } {
      set input [[$driver findITerm A] getNet]
    } else {
      error "scan: scan_out\[$chain\] is driven by [$driver getName] ($driver_master)"
    }
    odb::dbNet_destroy $net
    if { !$used } {
      odb::dbInst_destroy $driver
    }
    set net $input
  }

  # Drive scan_out from a buffer of its own, so that the port never shares the flop's output net
  set out_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$chain"]
  set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$out_buffer findITerm A] connect $previous_net
  [$out_buffer findITerm X] connect $out_net
  $out_port connect $out_net
  set port_box [[lindex [$out_port getBPins] 0] getBBox]
  $out_buffer setLocation [$port_box xMin] [[$block getCoreArea] yMin]
  $out_buffer setPlacementStatus PLACED

  incr lockup_total [llength $lockups]
  lappend report_lines [list $chain [llength $order] [llength $lockups] \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName] $lockups]
  incr chain
}

# Write the chain report and the lengths for the shift simulation
set report [open $::env(RESULTS_DIR)/scan_chains.rpt w]
set lengths [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain length lockups first_flop last_flop"
puts $lengths "# chain length"
foreach line $report_lines {
  lassign $line chain length count first last lockups
  puts $report "$chain $length $count $first $last"
  foreach lockup $lockups {
    puts $report "  lockup $lockup"
  }
  puts $lengths "$chain $length"
  puts [format "scan: chain %2d %5d flops %2d lockups" $chain $length $count]
}
close $report
close $lengths
puts "scan: [llength $flops] flops on $chain_count chains, $lockup_total lockup latches,\
  [llength $plain] flops left out"

# Legalize and power the new cells
detailed_placement
global_connect
puts "scan: stitched in [expr { [clock seconds] - $scan_started }] s"

# Add the spare cells
source $::env(FLOW_SCRIPTS_DIR)/spare_cells.tcl
