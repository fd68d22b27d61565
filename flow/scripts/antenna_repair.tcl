# Antenna repair with margin, before detailed routing
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
write_guides $::env(RESULTS_DIR)/route.guide
