# Timing view of one corner

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
source [file join [file dirname [info script]] views.tcl]

# Read the corner's libraries alone
# With both corners loaded, the fast view takes the slow corner's figures in
# places (its minimum period came out 7.64 ns for 3.29), and such a view can
# hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set corner_names [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $corner_names $corner] cell_corner bank_corner
set kit_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit_views/sg13g2_stdcell/lib/sg13g2_stdcell_${cell_corner}.lib
foreach bank [list $bank_512 $bank_256] {
  read_liberty $kit_views/sg13g2_sram/lib/${bank}_${bank_corner}.lib
}

# Time the routed design on its extracted wires
read_db $::env(VIEWS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
puts [format "timing: %s worst setup %.3f, worst hold %.3f ns" $corner \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

# Write the block as one cell
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $::env(VIEW_FILE)
