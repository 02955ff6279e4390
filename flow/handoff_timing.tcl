# Timing view of one mode at one corner

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] handoff_corner.tcl]
source [file join [file dirname [info script]] handoff_annotation.tcl]

# Time the routed design on the parasitics of the SPEF view
# The extraction rules hold one nominal model, so the one file serves both
# corners, and the view check reads the same file for its flat timing.
read_db $::env(VIEWS_DB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
check_view_annotation
puts [format "timing: %s %s worst setup %.3f, worst hold %.3f ns" $::env(VIEW_MODE) $corner \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

# Write the block as one cell
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $design_name $::env(VIEW_FILE)
