# Time the netlist view on its parasitics

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] handoff_annotation.tcl]

# Read the netlist, SPEF and functional constraints of the views
read_verilog $::env(VIEW_NETLIST)
link_design $design_name
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)

check_view_annotation

# Record the slack at the slow corner
set figures [format "replay: slow worst setup %.3f, worst hold %.3f ns, every driver annotated but the open spare outputs" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $figures
set report [open $::env(VIEW_FILE) w]
puts $report $figures
close $report
