# Rename clock nets of run r1

# Run r1 was built with the clock trunk of 373414d, which gave each trunk net the name of its
# driving buffer. Verilog readers reject a wire and a cell of one name, so the sign-off netlist
# of run r1 could not be read. This step gives each such net the suffix _net, as clock_trunk.tcl
# does from the next commit on, and writes the netlist and parasitics again.
read_db $::env(RENAME_IN)
set block [ord::get_db_block]
set count 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr count
  }
}
puts "rename_clock_nets: $count nets renamed"
if {$count == 0} { error "rename_clock_nets: no net shares its name with a cell" }

# Write the database, the netlist without physical-only cells and the extracted parasitics again
write_db $::env(RENAME_OUT).odb
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib [glob $::env(MACRO_VIEWS)/*_TT_1p8V_25C.lib] { read_liberty $lib }
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[get_lib_cells -quiet */[$master getName]] eq ""} { lappend physical [$master getName] }
  }
}
write_verilog $::env(RENAME_OUT).v -remove_cells $physical
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $::env(RENAME_OUT).spef
