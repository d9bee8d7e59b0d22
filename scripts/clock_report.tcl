# Clock tree report

proc fail {message} {
  puts "clock-report: FAIL: $message"
  exit 1
}

proc require_file {path what} {
  if {$path eq "" || ![file readable $path]} { fail "missing $what '$path'" }
}

# Read the environment
foreach name {PDK_ROOT PINITE_ODB PINITE_SDC PINITE_CORNER MACRO_VIEWS FLOW_HOME} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(PINITE_CORNER)
if {$corner ni {slow fast}} { fail "unknown corner '$corner'" }
set corner_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95} $corner]
set spef [expr {[info exists ::env(PINITE_SPEF)] ? $::env(PINITE_SPEF) : ""}]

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
puts "clock-report: $corner corner ($corner_lib), database $::env(PINITE_ODB)"

# Read the functional constraints as sign-off does, with the tree built
require_file $::env(PINITE_SDC) "constraints"
unset -nocomplain ::env(PINITE_FLOW)
set ::clock_tree_built 1
read_sdc $::env(PINITE_SDC)
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  require_file $spef "parasitics"
  read_spef $spef
  puts "clock-report: parasitics from $spef"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  puts "clock-report: parasitics estimated from placement (no SPEF given)"
}

# Note a database without a tree, where every figure is that of bare clock nets
set buffers 0
foreach instance [[ord::get_db_block] getInsts] {
  if {[string match sky130_fd_sc_hd__clkbuf* [[$instance getMaster] getName]]} { incr buffers }
}
puts "clock-report: $buffers clock buffers in the database"
if {$buffers == 0} { puts "clock-report: note: no clock tree has been built in this database" }

# Gather the clock pins of every register and SRAM. Falling-edge registers are
# timed at the falling clock edge.
set sram_cells [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
if {[llength $sram_cells] != 10} { fail "found [llength $sram_cells] SRAMs, expected 10" }
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach cell $sram_cells {
  foreach port {clk0 clk1} {
    set pin [get_pins -quiet [get_full_name $cell]/$port]
    if {$pin eq ""} { fail "no pin $port on [get_full_name $cell]" }
    dict set sinks [get_full_name $pin] $pin
  }
}

# Measure each sink's arrival, midway between early and late
set clock_names {clk_core lane0_clk lane1_clk lane2_clk lane3_clk reg_clk}
foreach clock $clock_names {
  if {[get_clocks -quiet $clock] eq ""} { fail "clock $clock is not defined by the constraints" }
  set arrivals($clock) {}
}
set unclocked 0
set lockups 0
dict for {name pin} $sinks {
  # A scan lockup latch is open only while its clock is low and holds shift data between
  # trees; it is no register of the functional tree and is counted apart
  if {[string match sky130_fd_sc_hd__dlxtn* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr lockups
    continue
  }
  set clocks {}
  foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
  if {[llength $clocks] == 0} { incr unclocked; continue }
  if {[llength $clocks] > 1} { fail "$name is reached by more than one clock ($clocks) in func" }
  set clock [lindex $clocks 0]
  if {![info exists arrivals($clock)]} { fail "$name is clocked by $clock, which this report does not know" }
  set edge rise
  if {[regexp {_N$} [get_property $pin lib_pin_name]]} { set edge fall }
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "no arrival at $name"
  }
  lappend arrivals($clock) [list [expr {($late + $early) / 2.0}] $name]
}
puts "clock-report: [dict size $sinks] register, latch and SRAM clock pins, $unclocked without a clock in func,\
  $lockups scan lockup latches left out of the figures"

# Judge insertion and skew
set misses 0
set limits [dict create \
  clk_core {insertion_min 3.2 insertion_max 3.5 skew 0.6} \
  lane0_clk {insertion_max 3.0 skew 0.5} lane1_clk {insertion_max 3.0 skew 0.5} \
  lane2_clk {insertion_max 3.0 skew 0.5} lane3_clk {insertion_max 3.0 skew 0.5} \
  reg_clk {}]
puts [format "%-10s %6s %8s %8s %8s %8s  %s" clock pins min max mean skew result]
foreach clock $clock_names {
  set values [lsort -real -index 0 $arrivals($clock)]
  if {[llength $values] == 0} { fail "no clock pin is reached by $clock" }
  set low [lindex $values 0 0]
  set high [lindex $values end 0]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + [lindex $value 0]}] }
  set mean [expr {$sum / [llength $values]}]
  set skew [expr {$high - $low}]
  set clock_limits [dict get $limits $clock]
  set found {}
  if {[dict exists $clock_limits insertion_min] && $corner eq "slow" && $mean < [dict get $clock_limits insertion_min]} {
    lappend found "mean insertion below [dict get $clock_limits insertion_min]"
  }
  if {[dict exists $clock_limits insertion_max]} {
    set ceiling [dict get $clock_limits insertion_max]
    if {$clock eq "clk_core" && $mean > $ceiling} { lappend found "mean insertion above $ceiling" }
    if {$clock ne "clk_core" && $high > $ceiling} { lappend found "insertion above $ceiling" }
  }
  if {[dict exists $clock_limits skew] && $skew > [dict get $clock_limits skew]} {
    lappend found "skew above [dict get $clock_limits skew]"
  }
  if {[llength $found]} {
    set result "MISS [join $found {, }]"
  } elseif {$clock_limits eq {}} {
    set result "reported only"
  } else {
    set result pass
  }
  if {[string match MISS* $result]} { incr misses }
  puts [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f  %s" $clock [llength $values] $low $high $mean $skew $result]
  puts [format "%-10s   earliest %s, latest %s" "" [lindex $values 0 1] [lindex $values end 1]]
}

# Walk every clock tree from its port through buffers, inverters, muxes and
# clock gates to the sinks
set tree_pins [dict create]
set visited [dict create]
set frontier {}
foreach clock $clock_names {
  set port [get_ports -quiet $clock]
  if {$port eq ""} { fail "no port $clock for the clock of that name" }
  lappend frontier [list port $port]
}
while {[llength $frontier] > 0} {
  lassign [lindex $frontier end] kind pin
  set frontier [lrange $frontier 0 end-1]
  set name [get_full_name $pin]
  if {[dict exists $visited $name]} continue
  dict set visited $name 1
  if {$kind eq "port"} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq ""} continue
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set load_name [get_full_name $load]
    dict set tree_pins $load_name $load
    if {[dict exists $sinks $load_name]} continue
    set cell [get_cells -of_objects $load]
    if {![regexp {__(clk)?(buf|inv|mux2|dlclkp|sdlclkp|dlygate|clkdlybuf)} [get_property $cell ref_name]]} continue
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      dict set tree_pins [get_full_name $output] $output
      lappend frontier [list pin $output]
    }
  }
}
if {[dict size $tree_pins] == 0} { fail "no clock-tree pins found" }

# Read the clock-path slew limit as the constraints set it
set out [expr {[info exists ::env(PINITE_OUT)] ? $::env(PINITE_OUT) : "build/own-checks/clock"}]
file mkdir $out
set constraints_read $out/clock_report_$corner.sdc
write_sdc $constraints_read
if {![file readable $constraints_read]} { fail "could not write $constraints_read" }
set clock_path_limit ""
set design_limit ""
set handle [open $constraints_read]
foreach line [split [read $handle] "\n"] {
  if {![string match "set_max_transition *" $line]} continue
  set value [lsearch -inline -regexp [split $line] {^[0-9.]+$}]
  if {$value eq ""} { fail "unreadable slew limit: $line" }
  if {[string match "* -clock_path *" $line]} {
    if {$clock_path_limit eq "" || $value < $clock_path_limit} { set clock_path_limit $value }
  } elseif {[string match {*\[current_design\]*} $line]} {
    set design_limit $value
  }
}
close $handle

# Report the worst slew in the trees
set worst 0.0
set worst_pin ""
set over 0
dict for {name pin} $tree_pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} { fail "no slew at $name" }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$clock_path_limit ne "" && $slew > $clock_path_limit} { incr over }
}
puts [format "clock-report: %d clock-tree pins, largest slew %.3f ns at %s" [dict size $tree_pins] $worst $worst_pin]
if {$clock_path_limit ne ""} {
  puts "clock-report: clock-path slew limit $clock_path_limit ns, $over pins over it"
  if {$over > 0} { incr misses }
} else {
  puts "clock-report: the constraints set no clock-path slew limit (design limit '$design_limit' is judged by signoff)"
}

if {$buffers == 0} { incr misses; puts "clock-report: MISS no clock tree in the database" }
if {$misses > 0} { fail "$misses misses at the $corner corner" }
puts "clock-report: PASS at the $corner corner"
