# Final outputs of a metal-only ECO

source [file join [file dirname [info script]] route_procs.tcl]
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)

# Read the routed design
# Every cell, fill included, stands as in the start database, so no fill is
# placed.
read_db $results/5_route.odb
add_shift_mode
source $::env(PLATFORM_DIR)/setRC.tcl
check_placement

# Count router violations, antennas and open wiring
set real_results [file normalize $results]
set violations [router_violations $real_results/final_drc.rpt]
set antennas [check_antennas -report_file $real_results/final_antennas.rpt]
set wiring [check_wiring]
puts "finish: $violations router violations, $antennas antenna violations, $wiring wiring faults"
# A metal-only ECO has no later stage that judges its wiring, so any fault
# stops it here
if {$violations > 0 || $antennas > 0 || $wiring > 0} {
  error "finish: the ECO's layout has faults"
}

report_cell_area final
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# Time the extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
source [file join $flow_dir timing_report.tcl]
report_stage_timing final
report_corner_timing final extracted
