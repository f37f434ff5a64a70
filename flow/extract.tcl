# EXTRACTION
# Writes the SPEF of a routed database. Extraction drops the router's
# patches from the session's database, so it runs in a session of its own
# that writes no database: EXTRACT_ODB in, EXTRACT_SPEF out.
source flow/libraries.tcl
read_db $::env(EXTRACT_ODB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
