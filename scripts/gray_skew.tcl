# Gray pointer bus skew

proc fail {message} {
  puts "gray-skew: FAIL: $message"
  exit 1
}

proc require_file {path what} {
  if {$path eq "" || ![file readable $path]} { fail "missing $what '$path'" }
}

proc number {value what} {
  if {![string is double -strict $value]} { fail "no $what" }
  return $value
}

# Read the environment
foreach name {PDK_ROOT PINITE_ODB PINITE_SDC PINITE_CORNER MACRO_VIEWS FLOW_HOME} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(PINITE_CORNER)
if {$corner ni {slow fast}} { fail "unknown corner '$corner'" }
set corner_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95} $corner]
set spef [expr {[info exists ::env(PINITE_SPEF)] ? $::env(PINITE_SPEF) : ""}]
set skew_limit 3.0

# Read the views of this corner only
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$corner_lib.lib
require_file $kit_lib "cell library"
read_liberty $kit_lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  set macro_lib $::env(MACRO_VIEWS)/${macro}_TT_1p8V_25C.lib
  require_file $macro_lib "SRAM library"
  read_liberty $macro_lib
}
require_file $::env(PINITE_ODB) "database"
read_db $::env(PINITE_ODB)
puts "gray-skew: $corner corner ($corner_lib), database $::env(PINITE_ODB)"

# Read the functional constraints with the tree built
require_file $::env(PINITE_SDC) "constraints"
unset -nocomplain ::env(PINITE_FLOW)
set ::clock_tree_built 1
read_sdc $::env(PINITE_SDC)
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  require_file $spef "parasitics"
  read_spef $spef
  puts "gray-skew: parasitics from $spef"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  puts "gray-skew: parasitics estimated from placement (no SPEF given)"
}

# Note a database without a tree, whose figures only show that the queries work
set buffers 0
foreach instance [[ord::get_db_block] getInsts] {
  if {[string match sky130_fd_sc_hd__clkbuf* [[$instance getMaster] getName]]} { incr buffers }
}
puts "gray-skew: $buffers clock buffers in the database"
if {$buffers == 0} { puts "gray-skew: note: no clock tree has been built in this database" }

# Find the first synchronizer stage of every bus. Flattening can turn the
# hierarchy separators into dots and escape the names, so match loosely.
set pattern {u_lane_fifo_([0-3])[^a-z0-9]+(?:.*[^a-z0-9])?u_(write|read)_pointer_sync[^a-z0-9]+first_stage[^0-9]*([0-9]+)}
set first_stage [dict create]
foreach cell [get_cells -hierarchical -filter "full_name =~ *first_stage*"] {
  set name [get_full_name $cell]
  if {![regexp $pattern $name -> lane bus bit]} continue
  set key [list $lane $bus $bit]
  if {[dict exists $first_stage $key]} { fail "two first-stage flops for lane $lane $bus bit $bit: $name" }
  dict set first_stage $key $cell
}
foreach lane {0 1 2 3} {
  foreach bus {write read} {
    for {set bit 0} {$bit < 4} {incr bit} {
      if {![dict exists $first_stage [list $lane $bus $bit]]} {
        fail "lane $lane $bus pointer bit $bit has no first synchronizer flop"
      }
    }
  }
}
puts "gray-skew: found 8 buses of 4 bits"

# Measure each bit from its launch flop to the first stage. The clocks are
# asynchronous, so every path search warns that they share no period.
suppress_message STA 1010
set misses 0
puts [format "%-5s %-6s %-3s %-58s %8s %8s %8s %8s" lane bus bit "launch flop" "clock" "to D max" "to D min" "D max"]
foreach lane {0 1 2 3} {
  foreach bus {write read} {
    set launch_clock [expr {$bus eq "write" ? "lane${lane}_clk" : "clk_core"}]
    set capture_clock [expr {$bus eq "write" ? "clk_core" : "lane${lane}_clk"}]
    set late_arrivals {}
    set early_arrivals {}
    for {set bit 0} {$bit < 4} {incr bit} {
      set cell [dict get $first_stage [list $lane $bus $bit]]
      set d_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
      if {[llength $d_pin] != 1} { fail "no D pin on [get_full_name $cell]" }
      set capture_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
      set clocks {}
      foreach clock [get_property $capture_pin clocks] { lappend clocks [get_name $clock] }
      if {$clocks ne $capture_clock} { fail "[get_full_name $cell] is clocked by '$clocks', expected $capture_clock" }

      # Take the launch flop from the timed path, which also passes any buffer
      set path [find_timing_paths -to $d_pin -path_delay max]
      if {$path eq ""} { fail "no timed path to [get_full_name $d_pin]" }
      set launch [get_cells -of_objects [get_property $path startpoint]]
      set launch_name [get_full_name $launch]
      # Synthesis may merge the top Gray bit with the binary count's, which is the same value.
      if {![regexp "u_lane_fifo_${lane}\[^a-z0-9\]+${bus}_(gray|binary)\[^0-9\]*${bit}" $launch_name]} {
        fail "lane $lane $bus bit $bit is launched by $launch_name"
      }
      set launch_pin [get_pins -quiet -of_objects $launch -filter "lib_pin_name == CLK"]
      set clocks {}
      foreach clock [get_property $launch_pin clocks] { lappend clocks [get_name $clock] }
      if {$clocks ne $launch_clock} { fail "$launch_name is clocked by '$clocks', expected $launch_clock" }

      set clock_late [number [get_property $launch_pin arrival_max_rise] "clock arrival at $launch_name"]
      set clock_early [number [get_property $launch_pin arrival_min_rise] "clock arrival at $launch_name"]
      set d_late [number [get_property $d_pin arrival_max_rise] "arrival at [get_full_name $d_pin]"]
      set d_late [expr {max($d_late, [number [get_property $d_pin arrival_max_fall] "arrival at [get_full_name $d_pin]"])}]
      set d_early [number [get_property $d_pin arrival_min_rise] "arrival at [get_full_name $d_pin]"]
      set d_early [expr {min($d_early, [number [get_property $d_pin arrival_min_fall] "arrival at [get_full_name $d_pin]"])}]
      if {$d_late <= $clock_late || $d_early <= $clock_early} {
        puts "gray-skew: MISS the D pin of [get_full_name $cell] is reached before the clock of $launch_name"
        incr misses
      }
      lappend late_arrivals $d_late
      lappend early_arrivals $d_early
      puts [format "%-5s %-6s %-3s %-58s %8.3f %8.3f %8.3f %8.3f" $lane $bus $bit $launch_name $clock_late \
              [expr {$d_late - $clock_late}] [expr {$d_early - $clock_early}] $d_late]
    }

    # Spread of the arrivals from the common clock source
    set skew [expr {[tcl::mathfunc::max {*}$late_arrivals] - [tcl::mathfunc::min {*}$early_arrivals]}]
    set late_spread [expr {[tcl::mathfunc::max {*}$late_arrivals] - [tcl::mathfunc::min {*}$late_arrivals]}]
    set result pass
    if {$skew > $skew_limit} {
      set result "MISS above $skew_limit"
      incr misses
    }
    puts [format "gray-skew: lane %s %s pointer skew %.3f ns (late arrivals alone %.3f ns), %s" $lane $bus $skew \
            $late_spread $result]
  }
}

if {$buffers == 0} { incr misses; puts "gray-skew: MISS no clock tree in the database" }
if {$misses > 0} { fail "$misses misses at the $corner corner" }
puts "gray-skew: PASS at the $corner corner"
