source $::env(BLOCK_DIR)/scan_stitch.tcl

# LEGALIZATION
# Timing-driven placement leaves its new buffers where repair put them, some inside the
# keep-out. Legalizing here puts every cell on a row before the checks read this database.
detailed_placement
global_connect
