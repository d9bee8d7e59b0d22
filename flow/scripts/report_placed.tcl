# Placed timing at the slow corner

# Read the placed design with the slow views
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(MACRO_VIEWS)/*_TT_1p8V_25C.lib] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

# Hold scan enable low as in sign-off
unset -nocomplain ::env(PINITE_FLOW)
read_sdc $::env(PINITE_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# Report slack and the worst paths
puts "report_placed: ss_100C_1v60, placement parasitics, ideal clocks"
report_tns
report_wns
report_worst_slack -max
puts "report_placed: setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end

# List the worst paths by start and end
foreach path [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  puts [format "report_placed: path %.3f ns %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -group_path_count 1 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -format end
