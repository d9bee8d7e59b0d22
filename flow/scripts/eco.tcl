# Pinite-TEQ post-route ECO

set start [clock seconds]
proc progress {message} {
  puts [format "eco: %s (%d s)" $message [expr {[clock seconds] - $::start}]]
}

# Read both corners
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [glob $::env(MACRO_VIEWS)/*_TT_1p8V_25C.lib] {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
progress "read [llength [$block getInsts]] instances from $::env(ECO_IN)"

# A repair session takes out the fill before it reads any parasitics. On a database that this
# stage had routed and filled itself, remove_fillers after read_spef left the resizer stopping with
# EST-0104 (inconsistent parasitics state), which ended the second round of the rebuild of run r2.
if {$::env(ECO_OUT) ne ""} {
  remove_fillers
}

# Extract each corner with the kit's own rules, maximum RC for slow and minimum RC for fast, in a
# report session only. Extraction reorders the wires of every net, and detailed routing then
# stops on some of them (DRT-1010), so a repair session reads the report session's SPEF instead.
# The placement estimate is made first only so that the resizer estimates the nets that it
# changes from their pins. Every unchanged net keeps its extracted parasitics.
estimate_parasitics -placement
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
if {$::env(ECO_OUT) eq ""} {
  define_process_corner -ext_model_index 0 X
  foreach corner {slow fast} rules {max min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(ECO_WORK)/$corner.spef
    read_spef -corner $corner $::env(ECO_WORK)/$corner.spef
  }
  progress "extracted both corners"
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_WORK)/$corner.spef
  }
  progress "read the parasitics of both corners"
}

# Read the mode's constraints on the built tree. OpenSTA can't unset an input delay that has a
# reference pin, so each session holds one mode and make runs the modes in turn.
set mode $::env(PINITE_ECO_MODE)
set ::clock_tree_built 1
read_sdc $::env(PINITE_CONSTRAINTS)/pinite_teq_$mode.sdc
set_propagated_clock [all_clocks]

# With both corners loaded, a pin's max arrival is the slow corner's late arrival, and its min
# arrival the fast corner's early one, so the ranges compare late arrivals at the slow corner. On
# the extracted parasitics this is the late arrival that the clock report reads at the slow corner
# with maximum RC; nets that this stage changes are timed on placement estimates until the next
# report session extracts them again.
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# The clk_core register clock pins, without the SRAMs and the scan lockup latches
proc core_register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sky130_sram_* $ref] || [string match sky130_fd_sc_hd__dlxtn* $ref]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "clk_core"} continue
    lappend pins $pin
  }
  return $pins
}

# Count the SRAM clock pins whose late arrival at the slow corner lies outside the clk_core
# registers' range, each of which widens the clk_core skew
proc report_sram_clocks {label} {
  set arrivals [lsort -real [lmap pin [core_register_clock_pins] {clock_arrival $pin}]]
  if {[llength $arrivals] == 0} {
    puts "eco: FAIL: no clk_core register clock pin"
    exit 1
  }
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  set outside 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
    foreach port {clk0 clk1} {
      set pin [get_pins [get_full_name $cell]/$port]
      set arrival [clock_arrival $pin]
      if {![string is double -strict $arrival]} {
        puts "eco: FAIL: no arrival at [get_full_name $pin]"
        exit 1
      }
      if {$arrival < $low || $arrival > $high} {
        puts [format "eco: %s clock arrival %.3f ns, outside the registers' %.3f to %.3f ns" \
          [get_full_name $pin] $arrival $low $high]
        incr outside
      }
    }
  }
  puts [format "eco: %s func SRAM clock pins outside the register range %d (registers %.3f to %.3f ns)" \
    $label $outside $low $high]
}

# Report timing and electrical checks of the loaded mode
proc report_mode {label} {
  foreach corner {slow fast} {
    puts [format "eco: %s %s %s setup %.3f ns hold %.3f ns" $label $::mode $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  puts [format "eco: %s %s setup violations %d hold violations %d slew %d capacitance %d" $label $::mode \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  report_tns
  if {$::mode eq "func"} {
    report_sram_clocks $label
  }
}

# Report the mode as read, and stop here in a report session
report_mode $::env(ECO_LABEL)
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(ECO_WORK)/${mode}_$::env(ECO_LABEL)_slew_cap.rpt
if {$::env(ECO_OUT) eq ""} {
  progress "done"
  exit
}

# Record every net's pins, so that the nets whose pins move or change can be rerouted
proc net_signatures {} {
  set signatures [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Record the placement
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [net_signatures]
progress "recorded [dict size $before] nets"

# Repair slew, capacitance, setup and hold in the functional mode, and hold in scan shift. The
# slew and capacitance margins cover the nets that the resizer splits, which are timed on
# placement estimates until they are routed and extracted again. For the same reason the repair
# aims above zero: in the clean rebuild of run r2 a setup repair to +0.002 ns on estimates came
# out at -0.182 ns once routed and extracted (u_soft_mapper square[0]), and hold at +0.005 ns.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.25}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.02}]

# repair_design leaves clock nets alone. After detailed routing, the antenna diodes on a long
# side-root chain net of clk_core (1,570 um from its last clkbuf_16 to an SRAM tap in the rebuild
# of run r2) took its slew over the limit. Each clock net with a slew miss gets a clkbuf_16 halfway
# between its driver and the middle of its loads, which then drives all the loads; a net still
# over the limit is split again, up to three times.
proc clear_of_macros {x y} {
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {12 * [$::block getDbUnitsPerMicron]}]
    set x0 [expr {[$box xMin] - $halo}]; set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]; set y1 [expr {[$box yMax] + $halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}
proc clock_slew_nets {} {
  set report $::env(ECO_WORK)/${::mode}_clock_slew.rpt
  report_check_types -max_slew -violators -digits 3 > $report
  set names {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} continue
    set net [$::block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getName] ni $names} {
      lappend names [$net getName]
    }
  }
  close $stream
  return $names
}
# Each SRAM clock pin hangs on a side-root chain of its own, which clock_balance.tcl delays to the
# registers' arrival on placement estimates. Once routed and extracted, a long chain arrives later
# than its estimate: in the rebuild of run r2 clk0 of u_block_buffer_1's even SRAM came 0.09 ns after
# the latest register and set the clk_core skew to 0.70 ns. Each SRAM clock pin outside the
# registers' late arrival range at the slow corner, narrowed by 0.03 ns at both ends, gets the delay
# cells of its own chain stepped along this ladder, one step at a time, until it is inside or no
# step is left. A pin that must come later and has no cell that can step gets a clkbuf_2 ahead of
# the cell that drives it, which then steps along the ladder: in run r14 the chains that end in a
# clkdlybuf4s50_2 had none. The range is taken after the register trim, which moves its early end,
# so the SRAM pins are held to the registers' arrival as it stands once this stage is done.
set ::sram_clock_ladder {
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_1
}
proc sram_chain_cells {pin} {
  # The cells of the pin's own chain: each drives one load, up to the first shared net
  set cells {}
  while 1 {
    set net [get_nets -of_objects $pin]
    set loads 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {![string match *__diode* [get_property [get_cells -of_objects $load] ref_name]]} { incr loads }
    }
    if {$loads > 1} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    lappend cells $cell
    set pin [get_pins -quiet [get_full_name $cell]/A]
    if {[llength $pin] != 1} break
  }
  return $cells
}
set ::eco_sram_clock_delays 0
proc trim_sram_clocks {} {
  set arrivals [lsort -real [lmap pin [core_register_clock_pins] {clock_arrival $pin}]]
  set low [expr {[lindex $arrivals 0] + 0.03}]
  set high [expr {[lindex $arrivals end] - 0.03}]
  puts [format "eco: clk_core registers arrive %.3f to %.3f ns late at the slow corner, SRAM clock pins are held to %.3f to %.3f ns" \
    [lindex $arrivals 0] [lindex $arrivals end] $low $high]
  set steps 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
    foreach port {clk0 clk1} {
      set pin [get_pins [get_full_name $cell]/$port]
      set before [clock_arrival $pin]
      set inserted 0
      for {set step 0} {$step < 8} {incr step} {
        set arrival [clock_arrival $pin]
        if {$arrival >= $low && $arrival <= $high} break
        set later [expr {$arrival < $low}]
        # Step the delay cell nearest the pin that can still move the right way
        set moved 0
        foreach chain_cell [sram_chain_cells $pin] {
          set index [lsearch -exact $::sram_clock_ladder [get_property $chain_cell ref_name]]
          if {$index < 0} continue
          set next [expr {$later ? $index + 1 : $index - 1}]
          if {$next < 0 || $next >= [llength $::sram_clock_ladder]} continue
          replace_cell $chain_cell [lindex [get_lib_cells */[lindex $::sram_clock_ladder $next]] 0]
          set moved 1
          incr steps
          break
        }
        if {!$moved && $later && !$inserted} {
          # No cell of the chain can step later: put a clkbuf_2 ahead of the cell that drives the
          # pin, which the following steps then move along the ladder
          set chain [sram_chain_cells $pin]
          set load_pin [expr {[llength $chain] > 0 ? [get_pins [get_full_name [lindex $chain 0]]/A] : $pin}]
          set old_net [get_nets -of_objects $load_pin]
          insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins $load_pin \
            -buffer_name eco_sram_clock_delay_$::eco_sram_clock_delays
          set net [$::block findNet [get_full_name [get_nets -of_objects $load_pin]]]
          if {$net eq "NULL" || [get_full_name [get_nets -of_objects $load_pin]] eq [get_full_name $old_net]} {
            puts "eco: FAIL: no buffer was inserted ahead of [get_full_name $load_pin]"
            exit 1
          }
          $net setSigType CLOCK
          incr ::eco_sram_clock_delays
          set inserted 1
          set moved 1
          incr steps
        }
        if {!$moved} break
      }
      set after [clock_arrival $pin]
      if {abs($after - $before) > 1e-4 || $after < $low || $after > $high} {
        puts [format "eco: %s clock arrival %.3f to %.3f ns%s" [get_full_name $pin] $before $after \
          [expr {$after < $low || $after > $high ? ", outside the range" : ""}]]
      }
    }
  }
  progress "stepped or added $steps SRAM clock delay cells ($::eco_sram_clock_delays added)"
}

# Clock sinks below a cell, walking down through the clock buffers and delay cells
proc clock_cell_sinks {cell} {
  set sinks {}
  set nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set ref [get_property [get_cells -of_objects $load] ref_name]
      if {[string match *__diode* $ref]} continue
      if {[regexp {__clk(buf|dlybuf)} $ref]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

# Bring early clk_core register groups up to the late end less ECO_CLOCK_WINDOW (late arrivals at
# the slow corner) by stepping the nearest delay cell above each group along the ladder. The
# tree stage balances on placement estimates, and routing spread the registers of run r11 over
# 0.71 ns of late arrival, 0.621 ns of skew in the clock report. A cell is stepped only while
# every sink below it stays 0.05 ns short of the late end, so the late end never moves. A group
# with no delay cell above it gets a clkbuf_2 ahead of its leaf buffer, which later rounds step.
set ::eco_clock_delays 0
proc trim_register_clocks {} {
  set window $::env(ECO_CLOCK_WINDOW)
  set pins [core_register_clock_pins]
  set steps 0
  for {set round 0} {$round < 4} {incr round} {
    set arrivals [lsort -real -index 0 [lmap pin $pins {list [clock_arrival $pin] $pin}]]
    set high [lindex $arrivals end 0]
    set low [expr {$high - $window}]
    if {$round == 0} {
      puts [format "eco: clk_core registers arrive %.3f to %.3f ns late, held to %.3f ns and later" \
        [lindex $arrivals 0 0] $high $low]
    }
    set stepped {}
    foreach item $arrivals {
      lassign $item arrival pin
      if {$arrival >= $low} break
      set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      set leaf $cell
      for {set level 0} {$level < 4} {incr level} {
        set index [lsearch -exact $::sram_clock_ladder [get_property $cell ref_name]]
        if {$index >= 0} break
        set input [get_pins -quiet [get_full_name $cell]/A]
        if {[llength $input] != 1} { set cell ""; break }
        set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
      }
      if {$cell eq "" || $index < 0} {
        # No delay cell above the group: put a clkbuf_2 ahead of its leaf buffer
        set ref [get_property $leaf ref_name]
        if {![regexp {__clkbuf_(8|16)$} $ref] || [get_full_name $leaf] in $stepped} continue
        set latest 0.0
        foreach sink [clock_cell_sinks $leaf] {
          set latest [expr {max($latest, [clock_arrival $sink])}]
        }
        if {$latest + 0.15 > $high - 0.05} continue
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [get_pins [get_full_name $leaf]/A] \
          -buffer_name eco_clock_delay_$::eco_clock_delays
        incr ::eco_clock_delays
        lappend stepped [get_full_name $leaf]
        incr steps
        continue
      }
      if {$index + 1 >= [llength $::sram_clock_ladder]} continue
      if {[get_full_name $cell] in $stepped} continue
      set latest 0.0
      foreach sink [clock_cell_sinks $cell] {
        set latest [expr {max($latest, [clock_arrival $sink])}]
      }
      if {$latest + 0.15 > $high - 0.05} continue
      replace_cell $cell [lindex [get_lib_cells */[lindex $::sram_clock_ladder [expr {$index + 1}]]] 0]
      lappend stepped [get_full_name $cell]
      incr steps
    }
    if {[llength $stepped] == 0} break
  }
  set arrivals [lsort -real [lmap pin $pins {clock_arrival $pin}]]
  progress [format "stepped or added $steps register clock delay cells ($::eco_clock_delays added), registers arrive %.3f to %.3f ns late" \
    [lindex $arrivals 0] [lindex $arrivals end]]
}

proc split_clock_nets {} {
  set dbu [$::block getDbUnitsPerMicron]
  set split 0
  for {set round 0} {$round < 3} {incr round} {
    set names [clock_slew_nets]
    if {[llength $names] == 0} break
    foreach name $names {
      set net [$::block findNet $name]
      set driver ""
      set loads {}
      set load_iterms {}
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isOutputSignal]} {
          set driver [list $x $y]
        } else {
          lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          lappend load_iterms $iterm
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
      }
      if {$driver eq "" || [llength $loads] == 0} continue
      set x [expr {([lindex $driver 0] + $sum_x / [llength $loads]) / 2.0}]
      set y [expr {([lindex $driver 1] + $sum_y / [llength $loads]) / 2.0}]
      lassign [clear_of_macros $x $y] x y
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets $name] -load_pins [get_pins $loads] \
        -buffer_name eco_clock_split_$split -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
      # The tool appends a number to the name, so the buffer is found as the loads' new driver
      set new_net [[lindex $load_iterms 0] getNet]
      set buffer ""
      foreach iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
      }
      if {$buffer eq "" || ![string match eco_clock_split_$split* [$buffer getName]]} {
        puts "eco: FAIL: no buffer was inserted on clock net $name"
        exit 1
      }
      foreach term {A X} {
        [[$buffer findITerm $term] getNet] setSigType CLOCK
      }
      puts [format "eco: clock net %s split by %s at (%.0f, %.0f) um, %d loads" $name [$buffer getName] \
        [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $loads]]
      incr split
    }
  }
  progress "split $split clock nets, [llength [clock_slew_nets]] still over the slew limit"
}

if {$mode eq "func"} {
  # Case analysis holds test_mode (and scan_en, in the constraints' sign-off form) constant, and
  # repair_design leaves a constant net as it is. The test_mode net to the clock gate copies spans
  # the core, so the constants are lifted for the slew and capacitance repair only.
  set constants [list [get_ports test_mode]]
  if {![info exists ::env(PINITE_FLOW)]} {
    lappend constants [get_ports scan_en]
  }
  foreach port $constants {
    unset_case_analysis $port
  }
  repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose
  foreach port $constants {
    set_case_analysis 0 $port
  }
  progress "repaired slew and capacitance"
  split_clock_nets
  trim_register_clocks
  trim_sram_clocks
  # A round after the first reads this stage's own routed output. In such a session the resizer
  # takes its global-routing paths, with no global routing loaded, and openroad crashed in
  # GlobalRouter::getPinGridPositions on a rebuffering move and in GlobalRouter::addDirtyNet on a
  # sizing move (round 2 of the rebuild of run r2, and two trial sessions on its round-1 output),
  # while hold buffers went in cleanly. A later round therefore repairs hold only, and a setup miss
  # left after the first round stays for sign-off to report.
  if {[string match 5_4_eco* [file tail $::env(ECO_IN)]]} {
    progress "a later round: no setup repair (setup [format %.3f [sta::worst_slack -max -corner slow]] ns)"
  } else {
    repair_timing -setup -setup_margin $setup_margin -match_cell_footprint -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
  }
  progress "repaired setup"
}
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint -verbose
progress "repaired hold"
report_mode repaired

# Lock the cells that the repair left alone, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
progress "locked [llength $locked] unchanged cells"

# Legalize the new and resized cells with the tie cell padding. Its check fails where the
# antenna repair after routing put a diode beside a tie cell, which this stage leaves in place,
# so the placement is checked again without the padding.
source $::env(FLOW_SCRIPTS_DIR)/conb_padding.tcl
if {[catch {detailed_placement} message]} {
  puts "eco: $message"
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
progress "legalized"

# Remove the wires of every net whose pins changed or moved
set after [net_signatures]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
set destroyed 0
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
progress "[llength $changed] nets changed, wires of $destroyed removed"

# Route globally once both modes are repaired, and leave detailed routing to eco_route.tcl
if {$::env(ECO_ROUTE)} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
  }
  progress "$unrouted nets without wires"

  # Keep the routed database as it was when neither mode changed anything
  if {$unrouted == 0} {
    filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
    global_connect
    write_db $::env(ECO_OUT)
    progress "nothing to route, wrote $::env(ECO_OUT)"
    exit
  }

  # Route globally again, so that every net has guides that reach its pins. The incremental
  # global router stops with GRT-0703 on the routed database, whose guides miss some pins.
  source $::env(FLOW_SCRIPTS_DIR)/pre_global_route.tcl
  global_route -allow_congestion -verbose

  # Drop the tie cell padding that the global routing settings set again. Run eco1 stopped on it at
  # the last placement check, on a buffer that the functional repair had put beside a tie cell.
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  progress "routed globally"
  write_db $::env(ECO_PREROUTE)
  progress "wrote $::env(ECO_PREROUTE)"
  exit
}
write_db $::env(ECO_OUT)
progress "wrote $::env(ECO_OUT)"
