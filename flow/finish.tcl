# Fill and final outputs

source [file join [file dirname [info script]] route_procs.tcl]
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)

# Read the routed design, after its timing ECO (5_eco), or the stage that
# FINISH_FROM names: a functional ECO finishes its own route (5_route)
set finish_from [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "5_eco"}]
read_db $results/$finish_from.odb
add_shift_mode
source $::env(PLATFORM_DIR)/setRC.tcl

# Fill the rows with plain filler cells
# Decap cells are left out, because beside routed wires they break the
# kit's Metal1 spacing rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Count router violations, antennas and open wiring
# The router's check writes to a file that must not be reached through a
# symbolic link, so the folder is named by its real path.
set real_results [file normalize $results]
set violations [router_violations $real_results/final_drc.rpt]
set antennas [check_antennas -report_file $real_results/final_antennas.rpt]
set wiring [check_wiring]
puts "finish: $violations router violations, $antennas antenna violations, $wiring wiring faults"

# Save before extraction, which drops the router's patches
report_cell_area final
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# Time the extracted wires
# The rules hold one process corner, so both corners share its wires.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
source [file join $flow_dir timing_report.tcl]
report_stage_timing final
report_corner_timing final extracted
