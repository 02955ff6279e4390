# Global route

source [file join [file dirname [info script]] libraries.tcl]
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)

# Read the placement
read_db $results/2_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $flow_dir congestion_dump.tcl]

# Route
# Options that only this router knows come from the make include. They keep
# the wires on the real tracks, which the crossing needs.
source [file join $flow_dir grt_layers.tcl]
set route_options [expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : {}}]
global_route {*}$route_options -allow_congestion -congestion_iterations 200 \
  -congestion_report_file $results/congestion_first.rpt -verbose
puts "grt: first route, overflow [gcell_overflow] tracks"

# Repair slew, load and fanout on the routed wires
# Placement repaired against estimates that the routes outgrow on the long
# crossings and at the trajectory store's pins. With a margin of 10% the
# incremental route left two bank outputs over their load limit. Sign-off's
# slow corner takes 1.12 times the extracted capacitance, and a store
# capture register came out 2% over its limit with 20% in hand, so 30% is.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 30

# Repair setup where the routes took the slack
# Keep the logic as synthesized and change only cells on failing paths. For
# a miss of 0.32 ns a full repair resized 4,500 cells and rebuilt 102 cones,
# and the added area overflowed the estimator by a track. Options that only
# this tool knows come from the make include.
set repair_options [expr {[info exists ::env(REPAIR_OPTIONS)] ? $::env(REPAIR_OPTIONS) : {}}]
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -skip_pin_swap {*}$repair_options
}

# Legalize and route what the repairs touched
detailed_placement
check_placement
global_route -end_incremental {*}$route_options -congestion_report_file $results/congestion.rpt
puts "grt: final route, overflow [gcell_overflow] tracks"
write_guides $results/3_grt.guide
write_gcell_usage $results/3_grt_usage.txt

# Report timing on the routes
estimate_parasitics -global_routing
source [file join $flow_dir timing_report.tcl]
report_stage_timing grt

# Save
report_design_area
write_db $results/3_grt.odb
write_def $results/3_grt.def
write_verilog $results/3_grt.v
