source [file dirname [info script]]/$::env(OPEN_SCRIPT)

# Extraction drops the router's patches from the database in memory, so it runs in a session that writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
