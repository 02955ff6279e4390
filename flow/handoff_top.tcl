# Test top around the block's abstract and timing view

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] handoff_corner.tcl]
source [file join [file dirname [info script]] handoff_ports.tcl]

# Read the block as a black box
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_LIBERTY)
read_verilog $::env(VIEW_WRAPPER)
link_design ${design_name}_top
set block [get_cells -filter "ref_name == $design_name" *]
if {[llength $block] != 1} {
  error "the test top holds [llength $block] instances of $design_name"
}

# Read the flat timing's reference arrivals
# The block's budgets count from the reference register of each clock, whose
# arrival the view hides, so each port delay here is moved by it.
set flat [open $::env(VIEW_FLAT)]
while {[gets $flat line] >= 0} {
  if {[lindex $line 0] eq "reference"} {
    lassign $line - clock late early
    dict set late_arrival $clock $late
    dict set early_arrival $clock $early
  }
}
close $flat
foreach clock {core_clk fabric_clk} {
  if {![dict exists $late_arrival $clock]} {
    error "$::env(VIEW_FLAT) gives no reference arrival of $clock"
  }
}

# Set an input budget
proc input_budget {clock delay ports} {
  set_input_delay -clock $clock -max [expr {$delay + [dict get $::late_arrival $clock]}] $ports
  set_input_delay -clock $clock -min [dict get $::early_arrival $clock] $ports
}

# Set an output budget
proc output_budget {clock delay ports} {
  set_output_delay -clock $clock -max [expr {$delay - [dict get $::late_arrival $clock]}] $ports
  set_output_delay -clock $clock -min [expr {-[dict get $::early_arrival $clock]}] $ports
}

source $::env(VIEW_PORTS)
set mode $::env(VIEW_MODE)

# Clocks, drivers and loads as the block's mode has them
if {$mode eq "func"} {
  # The grade's core period, as constraints/func.sdc reads it
  if {![info exists ::env(CORE_PERIOD_NS)]} {
    error "handoff_top: CORE_PERIOD_NS is not set; give the grade's core period in ns"
  }
  set core_period $::env(CORE_PERIOD_NS)
  set fabric_period 20.0
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
  set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
  set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set_load 0.010 $pixel_outputs
  set_load 0.020 [concat $measurement_outputs $ahb_outputs $test_outputs]
} else {
  set core_period 40.0
  set fabric_period 40.0
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
  set_clock_uncertainty -setup 0.6 [get_clocks {core_clk fabric_clk}]
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  set_load 0.020 [all_outputs]
}
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fabric_clk}]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Derate the block's arcs as its own cells are derated
# The view's setup and hold checks hold the derates already, but its clock
# tree and clock-to-output delays do not.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets of the functional mode
if {$mode eq "func"} {
  input_budget core_clk 3.2 $pixel_inputs
  output_budget core_clk 3.6 $pixel_outputs
  input_budget core_clk 4.4 $measurement_inputs
  output_budget core_clk 4.4 $measurement_outputs
  input_budget fabric_clk 9.0 $ahb_inputs
  output_budget fabric_clk 9.0 $ahb_outputs
  input_budget core_clk [expr {0.4 * $core_period}] [concat $test_inputs [get_ports core_rst_n]]
  output_budget core_clk [expr {0.4 * $core_period}] $test_outputs
  input_budget fabric_clk [expr {0.4 * $fabric_period}] [get_ports fabric_rst_n]

  # Exceptions that the views leave out
  # The block bounds the raw core reset to a period without its tree, which
  # the view's recovery arc to the clock pin cannot say, so the bound here is
  # shortened by the reference arrival.
  set_max_delay [expr {$core_period - [dict get $late_arrival core_clk]}] -ignore_clock_latency \
    -from [get_ports core_rst_n]
  set_false_path -hold -from [get_ports core_rst_n]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to $test_outputs
  set_false_path -hold -from [get_clocks fabric_clk] -to $test_outputs
  set_max_delay $fabric_period -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks fabric_clk]
  set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks fabric_clk]
}

# Port budgets of the shift mode
if {$mode eq "shift"} {
  set port_delay [expr {0.4 * $core_period}]
  input_budget core_clk $port_delay [concat $pixel_inputs $measurement_inputs $test_inputs [get_ports core_rst_n]]
  output_budget core_clk $port_delay [concat $pixel_outputs $measurement_outputs $test_outputs]
  input_budget fabric_clk $port_delay [concat $ahb_inputs [get_ports fabric_rst_n]]
  output_budget fabric_clk $port_delay $ahb_outputs
}

puts [format "top: %s %s worst setup %.3f, worst hold %.3f ns" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close [open $::env(VIEW_FILE) w]
write_port_slacks $::env(VIEW_FILE)
