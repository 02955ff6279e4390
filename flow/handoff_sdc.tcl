# Constraints of one mode on the routed design

source [file join [file dirname [info script]] route_procs.tcl]
read_db $::env(VIEWS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# Read the mode with the clocks propagated
# The port budgets count from the registers' mean clock arrival at both
# corners, so the written file names the register chosen on this layout.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
write_sdc $::env(VIEW_FILE)
