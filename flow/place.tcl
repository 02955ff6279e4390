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

# Keep each line-buffer bank's capture registers in front of its pins
# The banks give read data 6.4 to 6.6 ns after the clock, which leaves less
# than a nanosecond for the wire to the capture register. Left free, the
# placer drew a sixth of row C's capture registers across row B into
# stripe AB, 440 um from their pins, and those paths missed after routing.
# An inclusive region 40 um deep beyond the halo holds them, and other
# cells may still use it. The store banks get none: their 128 registers
# then crowded the store stripe's west end, where global route overflowed.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set capture_depth [expr {int(40.0 * $units)}]
set halo [expr {int($bank_halo * $units)}]
set capture_regions [dict create]
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne $bank_512} {
    continue
  }
  set box [$bank getBBox]
  if {[$bank getOrient] eq "R0"} {
    set region_box [list [$box xMin] [expr {[$box yMin] - $halo - $capture_depth}] [$box xMax] [expr {[$box yMin] - $halo}]]
  } else {
    set region_box [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $halo + $capture_depth}]]
  }
  set name capture_[dict size $capture_regions]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$region_box
  set group [odb::dbGroup_create $region $name]
  dict set capture_regions $name $group
  set prefix "[string map {\\ {}} [file rootname [file rootname [$bank getName]]]].capture\["
  set members 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "capture: %d registers of %s held in %s" $members [$bank getName] [$group getName]]
}

# Place once for the scan order
# The cells fill little more than a third of the rows beside the banks. A
# target density of 0.55 lets connected logic gather and still spreads the
# estimator's register file, which is the most crowded spot once the gaps
# and their mouths are open. At 0.65 it overflowed Metal5 by a track at
# global route, at 0.6 by two before repair. A target near the cells' own
# density spread the units apart and lengthened the crossing of rows B
# and C. At 7.5 ns, 0.50 (PLACE_DENSITY, release 1.5's run 31) left one
# track less of overflow and less area, but the same flow then failed its
# route by 0.55 ns (run 34), so 0.55 stays. Options that only this placer
# knows, such as its seed, come from the make include.
set place_density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.55}]
set place_options [expr {[info exists ::env(PLACE_OPTIONS)] ? $::env(PLACE_OPTIONS) : {}}]
global_placement -density $place_density {*}$place_options

# Stitch the chains by place
source [file join $flow_dir scan_stitch.tcl]

# Buffer every port that switches, the scan ports included
# Sign-off asks for a buffer at each such port. The scan ports get their
# nets only in stitching, so this comes after it, and the last flip-flop of
# each chain then drives its port through a buffer of its own.
buffer_ports

# Keep the port buffers through every later repair
# Setup repair after the clock tree once replaced the buffer of cor_valid by
# two inverters and left the port driving logic directly.
set_dont_touch [get_cells -quiet {input* output*}]

# Place again with timing, the chains included
global_placement -incremental -timing_driven -density $place_density {*}$place_options

# Repair slew, load and fanout, the scan enable's tree included
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Spread the spare cells over the legal placement
source [file join $flow_dir spare_cells.tcl]
check_placement

# Report placed timing with ideal clocks
source [file join $flow_dir timing_report.tcl]
report_stage_timing place

# Save
report_design_area
write_db $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v
