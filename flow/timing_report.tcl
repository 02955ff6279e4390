# Timing report of a stage

# Report the worst paths and where the failing endpoints sit
# The report reads the functional mode's constraints over the flow's, which
# leave the test pins free, so that it times what the functional mode times.
# Derates of 5% each way stand for on-chip variation at the slow corner.
proc report_stage_timing {stage} {
  set reports $::env(RESULTS_DIR)
  read_sdc $::env(REPORT_SDC_FILE)
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  check_setup -verbose > $reports/${stage}_check_setup.rpt

  report_worst_slack -max
  report_wns
  report_tns
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_paths.rpt
  report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0 -format end > $reports/${stage}_failing.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
  puts "timing: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count]\
    load and [sta::max_fanout_violation_count] fanout limits broken"

  # Count failing endpoints by unit, from the first level of their names
  set units [dict create]
  set file [open $reports/${stage}_failing.rpt]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+/\S+|\S+)\s.*\s(-?[0-9]+\.[0-9]+)\s+\(VIOLATED\)} $line -> endpoint slack]} {
      continue
    }
    set instance [file dirname $endpoint]
    if {[string first / $endpoint] < 0} {
      set unit (ports)
    } elseif {[string first . $instance] < 0} {
      set unit (top)
    } else {
      set unit [lindex [split $instance .] 0]
    }
    if {![dict exists $units $unit]} {
      dict set units $unit [list 0 0.0 0.0]
    }
    lassign [dict get $units $unit] count worst total
    dict set units $unit [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
  }
  close $file

  set lines [list [format "%-32s %9s %9s %11s" unit endpoints "worst ns" "total ns"]]
  dict for {unit figures} $units {
    lassign $figures count worst total
    lappend lines [format "%-32s %9d %9.3f %11.3f" $unit $count $worst $total]
  }
  set summary [open $reports/${stage}_units.rpt w]
  puts $summary [join $lines \n]
  close $summary
  puts "timing: failing endpoints by unit"
  puts [join $lines \n]
}
