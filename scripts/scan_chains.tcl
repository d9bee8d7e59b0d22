# Scan chain trace

# Run as: SCAN_DB=file.odb SCAN_REPORT=file.rpt openroad -exit -no_init scripts/scan_chains.tcl
# SCAN_LENGTHS names an optional file of "chain length" lines for scan_shift.sh --expect.

proc fail { message } {
  puts "scan-chains: FAIL: $message"
  exit 1
}

# Find the driving pin of a net, or the input port
proc driver_of { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Find the single signal input of a cell
proc only_input { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return [expr { [llength $inputs] == 1 ? [lindex $inputs 0] : "" }]
}

# Trace a clock net back to its mux or port
proc clock_root { net } {
  set name [$net getName]
  if { [info exists ::clock_roots($name)] } {
    return $::clock_roots($name)
  }
  set driver [driver_of $net]
  if { $driver == "" } {
    set root "undriven"
  } elseif { [string match *dbBTerm $driver] } {
    set root [$driver getName]
  } else {
    set inst [$driver getInst]
    set input [only_input $inst]
    if { [string match *clock_mux* [$inst getName]] } {
      set root [$inst getName]
    } elseif { [string match *lclkp* [[$inst getMaster] getName]] } {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif { $input != "" && [$input getNet] != "NULL" } {
      set root [clock_root [$input getNet]]
    } else {
      set root [$inst getName]
    }
  }
  set ::clock_roots($name) $root
  return $root
}

# Trace a net back through buffers to its source pin
proc source_of { net } {
  while { 1 } {
    if { $net == "NULL" } {
      return ""
    }
    set driver [driver_of $net]
    if { $driver == "" || [string match *dbBTerm $driver] } {
      return $driver
    }
    set master [[[$driver getInst] getMaster] getName]
    if { ![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master] } {
      return $driver
    }
    set input [only_input [$driver getInst]]
    if { $input == "" } {
      return $driver
    }
    set net [$input getNet]
  }
}

foreach variable {SCAN_DB SCAN_REPORT} {
  if { ![info exists ::env($variable)] } {
    fail "$variable is not set"
  }
}
set chain_count [expr { [info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 16 }]
if { ![file exists $::env(SCAN_DB)] } {
  fail "missing database $::env(SCAN_DB)"
}
puts "scan-chains: reading $::env(SCAN_DB)"
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set errors {}

# List the scan flops and any plain flop
set scan_flops [dict create]
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^sky130_fd_sc_hd__s(e)?df} [$master getName]] } {
    dict set scan_flops [$inst getName] -1
    set enable [source_of [[$inst findITerm SCE] getNet]]
    if { $enable == "" || ![string match *dbBTerm $enable] || [$enable getName] != "scan_en" } {
      lappend errors "SCE of [$inst getName] is not driven from scan_en"
    }
  } elseif { [$master isSequential] && ![$master isBlock] && ![regexp {lclkp|dlxtn} [$master getName]] } {
    incr plain
    lappend errors "plain flop [$inst getName] ([$master getName])"
  }
}
puts "scan-chains: [dict size $scan_flops] scan flops, $plain plain flops"

# Trace each chain from scan_out back to scan_in
set lines {}
set lengths {}
set lockup_total 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if { $out_port == "NULL" || $in_port == "NULL" } {
    fail "missing port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set net [$out_port getNet]
  set flops {}
  set lockups 0
  set downstream ""
  set latch ""
  while { 1 } {
    if { $net == "NULL" } {
      lappend errors "chain $chain is open"
      break
    }
    set source [source_of $net]
    if { $source == "" } {
      lappend errors "chain $chain has an undriven net [$net getName]"
      break
    }
    if { [string match *dbBTerm $source] } {
      if { [$source getName] != "scan_in\[$chain\]" } {
        lappend errors "chain $chain starts at port [$source getName]"
      }
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    set pin [[$source getMTerm] getName]
    if { [string match *dlxtn* $master] && $pin == "Q" } {
      set latch $inst
      incr lockups
      set net [[$inst findITerm D] getNet]
      continue
    }
    if { ![regexp {^sky130_fd_sc_hd__s(e)?df} $master] || $pin != "Q" } {
      lappend errors "chain $chain passes through [$inst getName] ($master, pin $pin)"
      break
    }
    set name [$inst getName]
    if { [dict get $scan_flops $name] >= 0 } {
      lappend errors "$name is on chains [dict get $scan_flops $name] and $chain"
      break
    }
    dict set scan_flops $name $chain
    set tree [clock_root [[$inst findITerm CLK] getNet]]

    # Check the crossing between this flop and the one that it feeds
    if { $downstream != "" } {
      set captured [lindex $downstream 1]
      if { $latch != "" } {
        set gate [clock_root [[$latch findITerm GATE_N] getNet]]
        if { $gate != $tree } {
          lappend errors "lockup [$latch getName] is gated by $gate, not by the launching tree $tree"
        }
        if { $tree == $captured } {
          puts "scan-chains: note: lockup [$latch getName] stands within tree $tree"
        }
      } elseif { $tree != $captured } {
        lappend errors "chain $chain passes from $tree to $captured without a lockup after $name"
      }
    } elseif { $latch != "" } {
      lappend errors "chain $chain ends on lockup [$latch getName]"
    }
    set latch ""
    set downstream [list $name $tree]
    lappend flops $name
    set net [[$inst findITerm SCD] getNet]
  }
  set length [llength $flops]
  if { $length == 0 } {
    lappend errors "chain $chain holds no flop"
    lappend lines [list $chain 0 $lockups - -]
  } else {
    if { [regexp {(^|/)first_stage} [lindex $flops 0]] } {
      lappend errors "chain $chain ends on a synchronizer first stage [lindex $flops 0]"
    }
    lappend lines [list $chain $length $lockups [lindex $flops end] [lindex $flops 0]]
  }
  lappend lengths $length
  incr lockup_total $lockups
  puts [format "scan-chains: chain %2d %5d flops %2d lockups" $chain $length $lockups]
}

# Check that every scan flop is on a chain and the lengths are even
dict for {name chain} $scan_flops {
  if { $chain < 0 } {
    lappend errors "$name is on no chain"
  }
}
set sorted [lsort -integer $lengths]
if { [lindex $sorted end] - [lindex $sorted 0] > 1 } {
  lappend errors "chain lengths range from [lindex $sorted 0] to [lindex $sorted end]"
}

# Write the report
set report [open $::env(SCAN_REPORT) w]
puts $report "# chain length lockups first_flop last_flop"
foreach line $lines {
  puts $report [join $line " "]
}
close $report
if { [info exists ::env(SCAN_LENGTHS)] } {
  set file [open $::env(SCAN_LENGTHS) w]
  puts $file "# chain length"
  foreach line $lines {
    puts $file "[lindex $line 0] [lindex $line 1]"
  }
  close $file
}
puts "scan-chains: [dict size $scan_flops] flops on $chain_count chains of\
  [lindex $sorted 0] to [lindex $sorted end], $lockup_total lockup latches, report $::env(SCAN_REPORT)"

foreach error [lrange $errors 0 19] {
  puts "scan-chains: $error"
}
if { [llength $errors] > 0 } {
  fail "[llength $errors] errors"
}
puts "scan-chains: PASS"
