# Scan shift mode

source [file join [file dirname [info script]] ports.tcl]

# Scan clock on both clock ports. The tester drives one clock into both ports, so the two domains are timed
# together and the lockup latch carries the chain between them.
set shift_period 40.0
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name fabric_clk -period $shift_period [get_ports fabric_clk]
set_clock_uncertainty -setup 0.6 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fabric_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Select the scan path at every flip-flop and open every clock gate
set_case_analysis 1 [get_ports scan_en]
# Take every reset straight from its port, as the tester drives it
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fabric_clk]
set port_delay [expr {0.4 * $shift_period}]

# Core domain ports, scan chains and core reset
set core_inputs [concat $pixel_inputs $measurement_inputs $test_inputs [get_ports core_rst_n]]
set core_outputs [concat $pixel_outputs $measurement_outputs $test_outputs]
set_input_delay {*}$core_edge -max $port_delay $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max $port_delay $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# Fabric domain ports and fabric reset
set fabric_inputs [concat $ahb_inputs [get_ports fabric_rst_n]]
set_input_delay {*}$fabric_edge -max $port_delay $fabric_inputs
set_input_delay {*}$fabric_edge -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_edge -max $port_delay $ahb_outputs
set_output_delay {*}$fabric_edge -min 0.0 $ahb_outputs
