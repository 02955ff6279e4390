# Time the netlist view on its parasitics

source [file join [file dirname [info script]] libraries.tcl]

# Read the netlist, SPEF and functional constraints of the views
read_verilog $::env(VIEW_NETLIST)
link_design $design_name
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)

# Stop on any driver that the SPEF leaves out
with_output_to_variable annotation {report_parasitic_annotation}
puts $annotation
if {![regexp {Found 0 unannotated drivers} $annotation] || ![regexp {Found 0 partially unannotated} $annotation]} {
  error "the SPEF view leaves drivers of the netlist view unannotated"
}

# Record the slack at the slow corner
set figures [format "replay: slow worst setup %.3f, worst hold %.3f ns, every driver annotated" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $figures
set report [open $::env(VIEW_FILE) w]
puts $report $figures
close $report
