# ANTENNAS
# Repair after global routing is left to the detailed router's rounds and the ECO stage. In
# run 6 the 1,944 diodes that it put in after global routing left no room to route them
# (GRT-0232). Run 4 had repaired here with a 30% margin. The count is still written down.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
