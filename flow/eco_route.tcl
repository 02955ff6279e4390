# ECO routing on a routed database

source [file join [file dirname [info script]] route_procs.tcl]
set results $::env(RESULTS_DIR)

# Read the placed edit
read_db $results/eco_place.odb
add_shift_mode
source $::env(PLATFORM_DIR)/setRC.tcl

# Route in detail what the edit left open
# Wires that are sound stay, so only the rerouted nets get new wire, and
# neighbours move only where they must make way.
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

# Save under the routed stage's name, which the finishing stage reads
report_cell_area eco_route
write_db $results/5_route.odb
write_def $results/5_route.def

# Time the extracted wires, fill still to come
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_corner_timing eco_route extracted
