# Global route

source [file join [file dirname [info script]] libraries.tcl]
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)

# Read the placement
read_db $results/2_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Route
# The router gets 200 rounds to clear overflow instead of 50. With 50 it
# left the crossing of rows B and C piled in the gap between the east bank
# columns while TopMetal1 over the banks stayed over 80% free.
source [file join $flow_dir grt_layers.tcl]
global_route -allow_congestion -congestion_iterations 200 \
  -congestion_report_file $results/congestion.rpt -verbose
write_guides $results/3_grt.guide
source [file join $flow_dir congestion_dump.tcl]
write_gcell_usage $results/3_grt_usage.txt

# Report timing on the routes
estimate_parasitics -global_routing
source [file join $flow_dir timing_report.tcl]
report_stage_timing grt

# Save
write_db $results/3_grt.odb
write_def $results/3_grt.def
