# Pinite-TEQ antenna repair

# Repair antennas on the global routes with diodes and a 30% margin on the ratio, so that the
# detailed routes, which differ a little from the guides, stay under the limit too. Jumpers are
# not used, because the detailed router drops many of them.
repair_antennas -iterations 5 -ratio_margin 30 -diode_only
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post_repair.log
