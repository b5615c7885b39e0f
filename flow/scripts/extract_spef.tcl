# Extraction of a routed database in a session of its own, as the final
# report extracts it

read_db $::env(EXTRACT_DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
