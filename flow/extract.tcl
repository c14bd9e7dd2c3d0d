# Extraction in a session of its own: OpenRCX rewrites the wires of the database that it reads and
# drops the router's patches, so a database that is written after it no longer streams as routed
# (run pass-4). The one set of extraction rules serves both corners.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
