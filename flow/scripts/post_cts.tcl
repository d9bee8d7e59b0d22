# Pinite-TEQ timing repair after the clock tree

# Read the constraints again with the built tree, so that port delays count from the mean arrival
set ::clock_tree_built 1
source $::env(PINITE_SDC)
estimate_parasitics -placement
report_tns
report_wns

# Repair setup and hold, then legalize
repair_timing_helper
source $::env(FLOW_SCRIPTS_DIR)/conb_padding.tcl
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
