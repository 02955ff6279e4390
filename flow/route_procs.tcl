# Corners and reports of the late stages

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read technology, cells and banks, then both corners
# The slow corner sets up and the fast one holds, so every repair after the
# tree sees the two at once.
define_corners slow fast
source [file join [file dirname [info script]] views.tcl]
set kit_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_libraries [dict create \
  slow [list $kit_views/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
  fast [list $kit_views/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach bank [list $bank_512 $bank_256] {
  dict lappend corner_libraries slow $kit_views/sg13g2_sram/lib/${bank}_slow_1p08V_125C.lib
  dict lappend corner_libraries fast $kit_views/sg13g2_sram/lib/${bank}_fast_1p32V_m55C.lib
}
dict for {corner files} $corner_libraries {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}

# Keep repairs off gate, hold and plain flip-flop cells
set_dont_use [concat {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2} [dict keys $scan_pairs]]

# Keep a hold margin in every repair after the tree
# The banks ask for up to 1.38 ns of hold on their inputs at the slow
# corner and 0.64 ns at the fast one. A margin of 0.1 ns is kept, because
# hold into these banks was seen to fail at sign-off with less.
set hold_margin 0.1

# Keep a setup margin in the setup repairs after the tree
# At 7.5 ns the first layout's repairs after the tree and after global
# routing stopped at 0, and extraction then left the estimator's operand
# paths and the resampler's kernel lanes up to 0.13 ns short, so the
# repairs aim 0.05 ns beyond the target; 0.1 ns left the routed
# utilization at 63.0%, over its 62% target by more than a point.
set setup_margin 0.05

# Read the flow's constraints with the clocks propagated
proc read_flow_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
}

# Time scan shift as a mode of its own beside the flow's
# Shift drives one clock into both clock ports, so hold is timed across the
# two trees there, which the flow's constraints leave free. Every later
# repair and report then sees the shift scenes too, shift_slow and
# shift_fast. The flow's mode stays the mode of commands.
proc add_shift_mode {} {
  set_mode flow
  read_flow_constraints
  set_mode shift
  read_sdc $::env(SHIFT_SDC_FILE)
  dict for {corner files} $::corner_libraries {
    define_scene shift_$corner -mode shift -liberty $files
  }
  set_mode flow
}

# Print setup and hold of each scene as one line a scene, in ns
# The report reads the functional mode's constraints, as the placed and
# routed reports of the earlier stages do, and writes the worst paths of
# each scene to STAGE_SCENE_paths.rpt. The flow's constraints are read
# again at the end, so that later repairs still see the scan shift paths.
proc report_corner_timing {stage parasitics} {
  set reports $::env(RESULTS_DIR)
  set ::clock_tree_built 1
  read_sdc $::env(REPORT_SDC_FILE)
  set lines [list [format "%-10s %-10s %-14s %12s %10s %11s %10s" stage scene parasitics \
    "setup worst" "setup tns" "hold worst" "hold tns"]]
  set bank_inputs [get_pins -of_objects [get_cells -filter "ref_name=~RM_IHPSG13_*" *] -filter "direction==input"]
  foreach corner {slow fast shift_slow shift_fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
      lappend figures $worst $total
    }
    lappend lines [format "%-10s %-10s %-14s %12.3f %10.3f %11.3f %10.3f" $stage $corner $parasitics {*}$figures]
    report_checks -path_delay min_max -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
      -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_${corner}_paths.rpt
    report_checks -path_delay min -to $bank_inputs -scenes $corner -group_path_count 20 \
      -endpoint_path_count 1 -sort_by_slack -format end -digits 3 > $reports/${stage}_${corner}_bank_hold.rpt
    puts "timing: $stage $corner worst setup [format %.3f [expr {[sta::worst_slack_scene $scene max] * 1e9}]],\
      worst hold [format %.3f [expr {[sta::worst_slack_scene $scene min] * 1e9}]] ns"
  }
  puts "timing: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count]\
    load and [sta::max_fanout_violation_count] fanout limits broken"
  set summary [open $reports/${stage}_corners.rpt w]
  puts $summary [join $lines \n]
  close $summary
  puts [join $lines \n]
  read_flow_constraints
}

# Give the mean clock arrival at a clock's flip-flops, in ns
proc mean_clock_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clocked flip-flop of $clock"
  }
  return [expr {$total / $count}]
}

# Count the placed cells and their area, fill left out
proc report_cell_area {stage} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} {
      continue
    }
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
  }
  puts [format "area: %s %d cells, %.0f um2 with the banks" $stage $count $area]
  report_design_area
}

# Count the markers in a report of the router's check
# A report that holds text but no marker stops the run, so that a changed
# format is never read as a clean route.
proc count_drc_markers {report} {
  if {![file exists $report]} {
    error "no report of the router's check at $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set markers [regexp -all -line {^\s*violation type:} $text]
  if {$markers == 0 && [string trim $text] ne ""} {
    error "the router's report $report holds no marker that can be read"
  }
  return $markers
}

# Run the router's check alone and count its markers
proc router_violations {report} {
  file delete $report
  detailed_route -check_only -output_drc $report -verbose 0
  return [count_drc_markers $report]
}
