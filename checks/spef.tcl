# ==============================================================================
# spef.tcl
# Parasitics of a routed level
# ==============================================================================

read_db $::env(CHECK_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CHECK_RULES)
write_spef $::env(CHECK_SPEF)
