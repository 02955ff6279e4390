# Parasitic annotation of a view

# Stop on any driver that the SPEF leaves out
# An output that drives nothing has no parasitics, so it alone may stay
# unannotated: the spare cells' open outputs, and a gate that a metal-only
# ECO left without loads. An ECO that connects a spare gives it a net,
# which the SPEF then annotates.
proc check_view_annotation {} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
    puts $annotation
    error "no count of unannotated drivers"
  }
  set spare_outputs 0
  set unloaded {}
  set others {}
  foreach line [split $annotation "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Found *" $pin]} {
      continue
    }
    if {[string match "spare_*" $pin]} {
      incr spare_outputs
    } elseif {[driver_is_unloaded $pin]} {
      lappend unloaded $pin
    } else {
      lappend others $pin
    }
  }
  set accepted [expr {$spare_outputs + [llength $unloaded]}]
  if {[llength $others] > 0 || $partial_count > 0 || $accepted != $unannotated_count} {
    puts $annotation
    error "the SPEF view leaves drivers unannotated"
  }
  puts "views: every driver annotated but $spare_outputs open spare-cell outputs and\
    [llength $unloaded] other outputs without loads[expr {[llength $unloaded] > 0 ? " ([join $unloaded { }])" : ""}]"
}

# Tell an output that drives no pin and no port
proc driver_is_unloaded {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return 1
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net]
  return [expr {[llength $loads] == 0 && [llength $ports] == 0}]
}
