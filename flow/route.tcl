# Global and detailed route

source [file join [file dirname [info script]] route_procs.tcl]
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)

# Read the clock tree
read_db $results/4_cts.odb
add_shift_mode
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $flow_dir congestion_dump.tcl]

# Route globally on the layers and reserves of the first route
# Options that only this router knows come from the make include.
source [file join $flow_dir grt_layers.tcl]
set route_options [expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : {}}]
global_route {*}$route_options -allow_congestion -congestion_iterations 200 \
  -congestion_report_file $results/congestion_route.rpt -verbose
puts "route: global route, overflow [gcell_overflow] tracks"

# Protect gates on long nets with diodes
# A margin of 30% on the ratios leaves room for the detours of detailed
# routing, and the router cures what is left with bridges.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement

# Repair limits, setup and hold on the global routes
# The tree's placement estimate misses the detours of the routes, which
# broke a few slew and load limits, took hold from bank inputs and left a
# weak gate on a long wire 0.3 ns late. Setup is repaired on the functional
# constraints, as after the tree, and the touched nets are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 30
read_sdc $::env(REPORT_SDC_FILE)
set repair_options [expr {[info exists ::env(SETUP_REPAIR_OPTIONS)] ? $::env(SETUP_REPAIR_OPTIONS) : {}}]
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -skip_pin_swap -setup_margin $setup_margin {*}$repair_options
}
read_flow_constraints
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
check_placement
global_route -end_incremental {*}$route_options
puts "route: global route after repair, overflow [gcell_overflow] tracks"
estimate_parasitics -global_routing
report_corner_timing grt_route global_routes
report_cell_area grt_route
write_db $results/5_1_grt.odb
write_guides $results/5_1_grt.guide

# Route in detail
# The router writes its violations to a file that must not be reached
# through a symbolic link, so the folder is named by its real path.
set drc_report [file join [file normalize $results] 5_route_drc.rpt]
set detail_options [expr {[info exists ::env(DETAIL_OPTIONS)] ? $::env(DETAIL_OPTIONS) : {}}]
detailed_route -output_drc $drc_report -verbose 1 {*}$detail_options

# Repair the antennas that the route left, at most three rounds
set antenna_report [file join [file normalize $results] 5_route_antennas.rpt]
set antennas [check_antennas -report_file $antenna_report]
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
  puts "route: antenna round $round, $antennas nets"
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $drc_report -verbose 1 {*}$detail_options
  set antennas [check_antennas -report_file $antenna_report]
}
puts "route: $antennas antenna violations"

# Count what the router left
set violations [router_violations $drc_report]
puts "route: $violations router violations"
puts "route: [check_wiring] wiring faults"

# Save before extraction, which drops the router's patches
report_cell_area route
write_db $results/5_route.odb
write_def $results/5_route.def

# Report timing on the extracted wires, fill still to come
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_corner_timing route extracted
