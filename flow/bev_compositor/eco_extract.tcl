# Extraction drops the router's patches from the database that it reads, so it runs in a
# session of its own and leaves only its SPEF behind.
read_db $::env(ECO_EXTRACT_DB)

# Cut resistances in ohms, the kit's typical figures, which sign-off's extraction also sets.
# The technology LEF has none.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_EXTRACT_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
