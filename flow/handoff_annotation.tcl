# Parasitic annotation of a view

# Stop on any driver that the SPEF leaves out
# The spare cells' outputs drive no net and have no parasitics, so they
# alone may stay unannotated. An ECO that connects one gives it a net, which
# the SPEF then annotates.
proc check_view_annotation {} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
    puts $annotation
    error "no count of unannotated drivers"
  }
  set spare_outputs 0
  set others {}
  foreach line [split $annotation "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Found *" $pin]} {
      continue
    }
    if {[string match "spare_*" $pin]} {
      incr spare_outputs
    } else {
      lappend others $pin
    }
  }
  if {[llength $others] > 0 || $partial_count > 0 || $spare_outputs != $unannotated_count} {
    puts $annotation
    error "the SPEF view leaves drivers unannotated"
  }
  puts "views: every driver annotated but $spare_outputs open spare-cell outputs"
}
