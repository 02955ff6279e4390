# Clock tree

source [file join [file dirname [info script]] route_procs.tcl]
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)

# Read the global route
read_db $results/3_grt.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Take the banks with a designed clock offset off the tree
source [file join $flow_dir bank_clocks.tcl]
set offset_banks [detach_offset_banks]

# Build the trees of core_clk and fabric_clk
# The kit's fanout limit of 8 binds clock nets too, so no cluster holds
# more than 8 sinks. The skew limit leaves half of the 0.3 ns budget to
# routing, which added 0.16 ns to a tree built to 0.25 ns. The clock gates
# carry the test enable of the scan chains and are never copied. Options
# that only this tool knows come from the make include.
set cts_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : {}}]
# The tree builder picks the cells: on the 7.5 ns netlist it built its
# leaves of buffers (13.8 mW at full load, typical corner, against 10.0 mW
# for release 1.3's inverter leaves at 8.0 ns). Inverters at the clusters
# (-sink_clustering_buffer sg13g2_inv_4, release 1.5's run 36) saved only
# 0.45 mW and made the tree 0.4 ns longer, which the port-fed clock-gate
# enables paid, so the choice stays the builder's.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.10 {*}$cts_options
estimate_parasitics -placement

# Delay the fabric tree to the core tree's latency
# Scan shift drives one clock into both ports, so the two trees are timed
# against each other there, while the flow's constraints free hold across
# them. The fabric tree came out 1.1 ns ahead and left 550 shift hold misses
# at sign-off. Buffers at its root follow the core tree's buffers over the
# corners, and are kept from later repairs. The functional mode counts the
# fabric ports from the registers' own clock, so it loses nothing.
set delay_cell sg13g2_buf_2
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
lassign [[$block findBTerm fabric_clk] getFirstPinLocation] found port_x port_y
set delay_location [list [expr {$port_x / $units + 30}] [expr {$port_y / $units}]]
set delay_count 0
while {$delay_count < 24} {
  set lag [expr {[mean_clock_latency core_clk] - [mean_clock_latency fabric_clk]}]
  if {$lag < 0.06} {
    break
  }
  incr delay_count
  insert_buffer -buffer_cell $delay_cell -net fabric_clk -location $delay_location \
    -buffer_name fabric_delay_$delay_count -net_name fabric_delay_$delay_count
  estimate_parasitics -placement
}
if {$delay_count > 0} {
  set_dont_touch [get_cells fabric_delay_*]
}
puts [format "cts: %d delay buffers at the fabric root, core tree %.3f ns later on average" \
  $delay_count [expr {[mean_clock_latency core_clk] - [mean_clock_latency fabric_clk]}]]

# Clock the offset banks ahead of their capture registers
attach_offset_banks $offset_banks
detailed_placement
check_placement

# Time the built tree with the constraints read again
# The port budgets count from the registers' mean clock arrival, which
# exists only once the tree is built.
add_shift_mode
estimate_parasitics -placement
report_corner_timing cts_built placement

# Repair slew, load and fanout, then setup on the functional constraints
# The flow's constraints leave test_mode free, so the raw core reset
# reaches every reset pin within the functional bound of 8 ns, from an input
# delay that counts from the tree's mean latency. Once the tree is built
# that path misses by 1.9 ns in the flow's mode alone, which no mode of
# sign-off times, and setup repair spent itself on it. The logic keeps its
# form, but every cell may be sized and buffers may be taken out. Options
# that only this tool knows come from the make include.
read_sdc $::env(REPORT_SDC_FILE)
repair_design -slew_margin 20 -cap_margin 20
set repair_options [expr {[info exists ::env(SETUP_REPAIR_OPTIONS)] ? $::env(SETUP_REPAIR_OPTIONS) : {}}]
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -skip_pin_swap -setup_margin $setup_margin {*}$repair_options
}

# Clock the gates whose enables still miss the margin later, at most 0.1 ns
# added (one buffer), and repair what the moved arrivals cost
source [file join $flow_dir gate_skew.tcl]
set gate_skew_max [expr {[info exists ::env(GATE_SKEW_MAX_NS)] ? $::env(GATE_SKEW_MAX_NS) : 0.10}]
if {$gate_skew_max > 0} {
  delay_late_gates $setup_margin $gate_skew_max
}
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -skip_pin_swap -setup_margin $setup_margin {*}$repair_options
}

# Repair hold in the flow's and the shift mode at both corners
read_flow_constraints
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
check_placement

# Report timing on the placement
estimate_parasitics -placement
source [file join $flow_dir timing_report.tcl]
report_stage_timing cts
report_corner_timing cts placement

# Save
report_cell_area cts
write_db $results/4_cts.odb
write_def $results/4_cts.def
write_verilog $results/4_cts.v
