# ANTENNAS
# The stock repair after global routing works to the exact ratio, and rerouted long nets then
# broke the rule again in detailed routing. A second pass with 30% margin leaves them room.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
