# Parasitics of the routed wires

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $::env(VIEWS_DB)

# Extract with couplings kept
# The rules hold one process corner, so the file serves the slow and the
# fast timing alike.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_FILE)
