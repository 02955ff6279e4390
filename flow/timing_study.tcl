# Timing study: every failing path end of a routed database, by scene
#
# Reads STUDY_DB, extracts its wires with the kit's rules, and times it with
# the functional constraints at the core period that CORE_PERIOD_NS gives
# (propagated clocks, 5% OCV and the uncertainties of constraints/func.sdc),
# and the shift mode beside it. For setup at the slow corner and hold at the
# fast one, in both modes, it writes every failing endpoint's worst path as
# one line of STUDY_OUT/ends.tsv: scene, side, slack, startpoint, endpoint,
# start clock, end clock, arrival and required time. scripts/timing_classes.py sorts
# them into path classes. With STUDY_PATHS set, it reads lines of
# "class scene side startpoint endpoint" and writes each path stage by stage
# to STUDY_OUT/paths.rpt instead.

source [file join [file dirname [info script]] route_procs.tcl]
set out $::env(STUDY_OUT)
file mkdir $out

read_db $::env(STUDY_DB)
add_shift_mode
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC_FILE)
puts "study: core period [get_property [get_clocks core_clk] period] ns"

# The name of a pin or port
proc object_name {object} {
  if {$object eq "NULL" || $object eq ""} {
    return "-"
  }
  return [get_full_name $object]
}

set cases {slow max fast min shift_slow max shift_fast min}

if {![info exists ::env(STUDY_PATHS)]} {
  set file [open $out/ends.tsv w]
  puts $file "scene\tside\tslack_ns\tstartpoint\tendpoint\tstart_clock\tend_clock\tarrival_ns\trequired_ns"
  foreach {scene side} $cases {
    set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set count 0
    foreach end $ends {
      set slack [get_property $end slack]
      set start [object_name [get_property $end startpoint]]
      set finish [object_name [get_property $end endpoint]]
      set start_clock [object_name [get_property $end startpoint_clock]]
      set end_clock [object_name [get_property $end endpoint_clock]]
      set required [get_property $end required]
      set arrival [get_property $end arrival]
      if {![string is double -strict $slack]} {
        error "study: slack '$slack' at $finish is not a number"
      }
      puts $file [join [list $scene $side $slack $start $finish $start_clock $end_clock $arrival $required] \t]
      incr count
    }
    set worst [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e9}]
    set total [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side] * 1e9}]
    puts [format "study: %-10s %s %6d failing endpoints, worst %.3f ns, total %.3f ns" $scene $side $count $worst $total]
  }
  close $file

  # The banks' paths, passing or not: capture of each bank kind's read data
  # at the slow corner, and setup and hold at the banks' inputs
  proc worst_of {side scene args} {
    set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {[llength $ends] == 0} {
      return "none"
    }
    return [format %.3f [get_property [lindex $ends 0] slack]]
  }
  foreach {kind pattern} {line_buffer u_line_buffer.bank* traj_store u_traj_store.bank*} {
    set banks [get_cells -filter "ref_name=~RM_IHPSG13_*" $pattern]
    set outputs [get_pins -of_objects $banks -filter "direction==output"]
    set inputs [get_pins -of_objects $banks -filter "direction==input"]
    puts "study: $kind banks [llength $banks], capture setup worst [worst_of max slow -from $outputs] ns,\
      input setup worst [worst_of max slow -to $inputs] ns, input hold worst [worst_of min fast -to $inputs] ns"
  }
} else {
  set list [open $::env(STUDY_PATHS)]
  set report [open $out/paths.rpt w]
  foreach line [split [read $list] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line class scene side start finish
    puts $report "=== class $class, scene $scene, $side: $start -> $finish"
    set from [get_pins -quiet $start]
    if {[llength $from] == 0} {
      set from [get_ports -quiet $start]
    }
    set to [get_pins -quiet $finish]
    if {[llength $to] == 0} {
      set to [get_ports -quiet $finish]
    }
    if {[llength $from] == 0 || [llength $to] == 0} {
      error "study: no pin or port for $start or $finish"
    }
    close $report
    report_checks -path_delay $side -scenes $scene -from $from -to $to -fields {slew capacitance fanout input_pin} \
      -digits 3 >> $out/paths.rpt
    set report [open $out/paths.rpt a]
  }
  close $report
  close $list
}
