# Hand-off abstract and netlists

proc fail {message} {
  puts "handoff: FAIL: $message"
  exit 1
}

foreach name {PDK_ROOT HANDOFF_ODB HANDOFF_OUT MACRO_VIEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set out $::env(HANDOFF_OUT)
set design pinite_teq

# Read the typical libraries, which tell logic cells from physical ones
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(MACRO_VIEWS)/${macro}_TT_1p8V_25C.lib
}
read_db $::env(HANDOFF_ODB)
puts "handoff: database $::env(HANDOFF_ODB) read"

# Write the abstract, with every occupied layer obstructed whole
write_abstract_lef -bloat_occupied_layers $out/$design.lef
puts "handoff: abstract $out/$design.lef"

# Sort out the physical-only masters and those without a Liberty cell
set physical {}
set unmodelled {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set modelled [expr {[get_lib_cells -quiet */$name] ne ""}]
    if {!$modelled} { lappend unmodelled $name }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH ENDCAP} || !$modelled} {
      lappend physical $name
    }
  }
}

# Write the logic netlist without fill, taps and diodes, as the flow writes its final netlist
write_verilog -remove_cells $physical $out/$design.v
puts "handoff: netlist $out/$design.v"

# Keep the diodes in the power-aware netlist, and leave out only fill and taps, which no Liberty models
write_verilog -include_pwr_gnd -remove_cells $unmodelled $out/${design}_pwr.v
puts "handoff: power-aware netlist $out/${design}_pwr.v, leaving out [lsort [lsearch -all -inline -glob $unmodelled sky130_fd_sc_hd__*]]"
