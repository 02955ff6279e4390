# Flat timing of the routed block for the view check

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] handoff_corner.tcl]
source [file join [file dirname [info script]] handoff_ports.tcl]
source [file join [file dirname [info script]] handoff_annotation.tcl]

# Read the netlist and SPEF views and the mode as signed off
read_verilog $::env(VIEW_NETLIST)
link_design $design_name
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
check_view_annotation
puts [format "flat: %s %s worst setup %.3f, worst hold %.3f ns" $::env(VIEW_MODE) $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Record each clock's reference register and its late and early arrival
# The port budgets count from these, so the test top adds them to its port
# delays.
set slacks [open $::env(VIEW_FILE) w]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set pin [lindex [at_mean_arrival $clock] end]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $slacks "reference $clock $late $early [get_full_name $pin]"
  puts "flat: $clock budgets count from [get_full_name $pin], late $late, early $early ns"
}
close $slacks

write_port_slacks $::env(VIEW_FILE)
