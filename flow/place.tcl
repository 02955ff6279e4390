# Placement

source [file join [file dirname [info script]] libraries.tcl]
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)

# Read the floorplan
read_db $results/1_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use [concat {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold} [dict keys $scan_pairs]]

# Take out the buffers of synthesis, which were chosen without places
remove_buffers

# Place once for the scan order
# The cells fill little more than a third of the rows beside the banks. A
# target density of 0.65 lets connected logic gather. A target near their
# own density spread it, which lengthened the crossing of rows B and C and
# doubled the overflow at global route.
set place_density 0.65
global_placement -density $place_density

# Stitch the chains by place
source [file join $flow_dir scan_stitch.tcl]

# Place again with timing, the chains included
global_placement -incremental -timing_driven -density $place_density

# Repair slew, load and fanout, the scan enable's tree included
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Report placed timing with ideal clocks
source [file join $flow_dir timing_report.tcl]
report_stage_timing place

# Save
report_design_area
write_db $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v
