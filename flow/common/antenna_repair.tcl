# antenna repair on the global routes
# A margin below the ratio limits leaves room for the detailed routes, which run longer than the guides.
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
