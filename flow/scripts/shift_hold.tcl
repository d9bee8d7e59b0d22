# Pinite-TEQ hold repair in scan shift

# Read both corners. The flow repairs in the functional mode only, where the clock muxes select the
# lane and register clocks, so paths between the trees in shift are first seen here.
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [glob $::env(MACRO_VIEWS)/*_TT_1p8V_25C.lib] {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
read_db $::env(SHIFT_HOLD_IN)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Keep the global routes of a routed database up to date around the repair
set routed [grt::have_routes]
set parasitics [expr {$routed ? "-global_routing" : "-placement"}]
if {$routed} {
  source $::env(FLOW_SCRIPTS_DIR)/pre_global_route.tcl
  global_route -start_incremental
}

# Read the shift constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(PINITE_SHIFT_SDC)
estimate_parasitics $parasitics
puts "shift_hold: before repair"
report_worst_slack -min
report_worst_slack -max

# Repair hold with the functional margin, then legalize
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
repair_timing -hold -hold_margin 0.05 -match_cell_footprint -verbose
source $::env(FLOW_SCRIPTS_DIR)/conb_padding.tcl
detailed_placement
global_connect
check_placement -verbose
if {$routed} {
  global_route -end_incremental
}
estimate_parasitics $parasitics
puts "shift_hold: after repair"
report_worst_slack -min
report_worst_slack -max
write_db $::env(SHIFT_HOLD_OUT)
