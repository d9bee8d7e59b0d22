# Pinite-TEQ antenna repair

# Repair antennas on the global routes with a 30% margin on the ratio, so that the detailed
# routes, which differ a little from the guides, stay under the limit too.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post_repair.log
