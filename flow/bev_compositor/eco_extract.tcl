# Extraction drops the router's patches from the database that it reads, so it runs in a
# session of its own and leaves only its SPEF behind.
read_db $::env(ECO_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_EXTRACT_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
