# antennas on the global routes
# The stock step has repaired them already. A second pass keeps a 10%
# margin below each ratio, because detailed routing lengthens some wires.
repair_antennas -ratio_margin 10
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.txt
