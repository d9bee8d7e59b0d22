# Hand-off views of one corner

proc fail {message} {
  puts "handoff: FAIL: $message"
  exit 1
}

foreach name {PDK_ROOT HANDOFF_ODB HANDOFF_SDC HANDOFF_CORNER HANDOFF_RC HANDOFF_OUT MACRO_VIEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set design pinite_teq

# Read this corner's cell library and the SRAMs' typical views
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {![file readable $kit_lib]} { fail "no cell library $kit_lib" }
read_liberty $kit_lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  set macro_lib $::env(MACRO_VIEWS)/${macro}_TT_1p8V_25C.lib
  if {![file readable $macro_lib]} { fail "no SRAM library $macro_lib" }
  read_liberty $macro_lib
}
puts "handoff: $corner, libraries read"

read_db $::env(HANDOFF_ODB)
puts "handoff: $corner, database $::env(HANDOFF_ODB) read"

# Extract with the kit's OpenRCX rules of this corner's RC
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$::env(HANDOFF_RC).calibre
if {![file readable $rules]} { fail "no extraction rules $rules" }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set spef $out/${design}_$corner.spef
write_spef $spef
file delete -force $design.totCap
read_spef $spef
puts "handoff: $corner, parasitics extracted with [file tail $rules] into $spef"

# Read the functional constraints as sign-off does, with the tree built
unset -nocomplain ::env(PINITE_FLOW)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Measure insertion at register and SRAM clock pins. Scan lockup latches are
# left out, since they are open only while the clock is low.
set clock_names {clk_core lane0_clk lane1_clk lane2_clk lane3_clk reg_clk}
foreach clock $clock_names { set arrivals($clock) {} }
set sinks [all_registers -clock_pins]
foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
  lappend sinks {*}[get_pins [get_full_name $cell]/clk*]
}
foreach pin $sinks {
  if {[string match sky130_fd_sc_hd__dlxtn* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set clock [get_name [lindex $clocks 0]]
  if {![info exists arrivals($clock)]} continue
  set edge [expr {[regexp {_N$} [get_property $pin lib_pin_name]] ? "fall" : "rise"}]
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "no arrival at [get_full_name $pin]"
  }
  lappend arrivals($clock) [expr {($late + $early) / 2.0}]
}

# Write the latency table of this corner
set handle [open $out/work/clock_latency_$corner.txt w]
foreach clock $clock_names {
  set values [lsort -real $arrivals($clock)]
  if {![llength $values]} { fail "no clock pin is reached by $clock" }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [format "%-14s %-10s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $corner $clock [llength $values] \
    [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] \
    [mean_clock_arrival $clock]]
  puts $handle $line
  puts "handoff: $line"
}
close $handle

# Write the timing model. The source latency is zero, so every arc starts at the clock pin.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
puts "handoff: $corner, timing model $out/${design}_$corner.lib"
