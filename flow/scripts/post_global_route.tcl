# Pinite-TEQ antenna repair

# Repair antennas on the global routes with a 30% margin on the ratio, so that the detailed
# routes, which differ a little from the guides, stay under the limit too.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post_repair.log

# Resize or buffer the drivers that the diodes overload. Run grid1 left a buf_2 driving 15
# diodes with a 1.57 ns slew, and 450 diode pins over the 1.0 ns limit.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
source $::env(FLOW_SCRIPTS_DIR)/conb_padding.tcl
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
