# Functional mode

source [file join [file dirname [info script]] ports.tcl]

# Clocks
# The core period is the grade's: 8.0 ns for 125 MHz, 7.5 ns for 133 MHz. Each
# sign-off configuration gives it as a variable of its functional mode, and
# the flow and the views set it in the environment. Without it the constraints
# stop, so that no grade is timed at another grade's period.
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
} elseif {[info exists ::CORE_PERIOD_NS]} {
  set core_period $::CORE_PERIOD_NS
} else {
  error "func.sdc: CORE_PERIOD_NS is not set; give the grade's core period in ns"
}
if {![string is double -strict $core_period] || $core_period <= 0} {
  error "func.sdc: CORE_PERIOD_NS is '$core_period', not a period in ns"
}
set fabric_period 20.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fabric_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan shift off, because the functional mode has no shift path
set_case_analysis 0 [get_ports scan_en]
# Take the core reset from its synchronizer, as in operation
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 $pixel_outputs
set_load 0.020 [concat $measurement_outputs $ahb_outputs $test_outputs]

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fabric_clk]

# Pixel crossbar
set_input_delay {*}$core_edge -max 3.2 $pixel_inputs
set_input_delay {*}$core_edge -min 0.0 $pixel_inputs
set_output_delay {*}$core_edge -max 3.6 $pixel_outputs
set_output_delay {*}$core_edge -min 0.0 $pixel_outputs

# Measurement streams
set_input_delay {*}$core_edge -max 4.4 $measurement_inputs
set_input_delay {*}$core_edge -min 0.0 $measurement_inputs
set_output_delay {*}$core_edge -max 4.4 $measurement_outputs
set_output_delay {*}$core_edge -min 0.0 $measurement_outputs

# AHB-Lite
set_input_delay {*}$fabric_edge -max 9.0 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 9.0 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0.0 $ahb_outputs

# Test ports
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] $test_inputs
set_input_delay {*}$core_edge -min 0.0 $test_inputs
set_output_delay {*}$core_edge -max [expr {0.4 * $core_period}] $test_outputs
set_output_delay {*}$core_edge -min 0.0 $test_outputs

# Fabric reset, released in step with fabric_clk, so recovery and removal are timed
set_input_delay {*}$fabric_edge -max [expr {0.4 * $fabric_period}] [get_ports fabric_rst_n]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports fabric_rst_n]

# Core reset, asserted asynchronously and released through the reset synchronizer
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports core_rst_n]
# The raw core reset only reaches the synchronizer, so it is bounded to one core period instead of timed to an edge
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# The core reset's release is resynchronized, so it has no hold requirement at the synchronizer
set_false_path -hold -from [get_ports core_rst_n]

# Synchronizers. Each first stage samples a level from the other domain, so its input is bounded to the
# capturing period instead of timed. The scan chain that ends in the fabric domain reaches its core-timed
# scan output in the same way, with no functional data.
set sync_inputs [get_pins {*u_sync*.meta*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [concat $sync_inputs $test_outputs]
# Fabric levels into the core synchronizers and the scan output have no hold relation with the core clock
set_false_path -hold -from [get_clocks fabric_clk] -to [concat $sync_inputs $test_outputs]
# Core levels into the fabric synchronizers are bounded to the fabric period
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks core_clk] -to $sync_inputs
# The fabric synchronizers' first stages have no hold relation with the asynchronous core clock
set_false_path -hold -from [get_clocks core_clk] -to $sync_inputs

# Configuration words and the read address change only while their request is low, or, for the words, at a
# fabric reset, which drops the request too. The core takes them only behind its synchronized request and uses a
# copy only once it has seen the request stay high, so they are bounded to one core period.
set handshake_to_core [get_cells {u_ahb_regs.g_word*value_q* u_ahb_regs.cor_enable_q* u_ahb_regs.gate_force_q*
  u_ahb_regs.start_q* u_ahb_regs.read_addr_q*}]
set_max_delay $core_period -ignore_clock_latency -from $handshake_to_core -to [get_clocks core_clk]
# The configuration and address are held for several core cycles after they are loaded, so hold is not checked
set_false_path -hold -from $handshake_to_core -to [get_clocks core_clk]
# The read answer changes only when the core serves a read and has no reset, so it stays stable while the
# acknowledge crosses to the fabric domain, which loads it only behind its synchronized acknowledge. It is
# bounded to the fabric period. A scan input whose chain starts in the fabric domain carries no functional data
# and is bounded alike.
set handshake_to_fabric [concat [get_cells {u_ahb_regs.u_core.read_data_q*}] [get_ports {scan_in[*]}]]
set_max_delay $fabric_period -ignore_clock_latency -from $handshake_to_fabric -to [get_clocks fabric_clk]
# The read answer is held until the next request, and scan data are not sampled here, so hold is not checked
set_false_path -hold -from $handshake_to_fabric -to [get_clocks fabric_clk]
# The scan chain that passes from the core domain into the fabric domain does so through a lockup latch on the
# core clock, whose output reaches a fabric flip-flop's scan data input. In the functional mode scan_en holds
# that input unselected, so the path carries no data and is bounded to the fabric period, as the read-back data
# are. At 7.5 ns a core falling edge comes 1.25 ns before a fabric rising edge, so timed to the edges it would
# leave the latch 1.25 ns. The latches come with the layout's scan stitching, so before it there are none.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
  set_max_delay $fabric_period -ignore_clock_latency -from $lockup_latches -to [get_clocks fabric_clk]
  set_false_path -hold -from $lockup_latches -to [get_clocks fabric_clk]
}
