# Power at three loads

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read technology, cells and banks
source [file join [file dirname [info script]] views.tcl]

# Read one corner, typical unless POWER_CORNER names the slow one
set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "typ"}]
set corner_views {typ {typ_1p20V_25C 1.20} slow {slow_1p08V_125C 1.08}}
if {![dict exists $corner_views $corner]} {
  puts "power: FAIL: no corner $corner, only [dict keys $corner_views]"
  exit 1
}
lassign [dict get $corner_views $corner] corner_suffix supply_voltage
puts "power: $corner corner, $corner_suffix"
set kit_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit_views/sg13g2_stdcell/lib/sg13g2_stdcell_${corner_suffix}.lib
foreach bank [list $bank_512 $bank_256] {
  read_liberty $kit_views/sg13g2_sram/lib/${bank}_${corner_suffix}.lib
}

# Read the design and its clocks
read_def $::env(DEF_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(POWER_WIRES) eq "extracted"} {

  # Extract the routed wires and propagate the built trees
  # The extraction alone leaves the timing graph without wire capacitance,
  # so the wires are written to SPEF and read back before any power is taken.
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(POWER_SPEF)
  read_spef $::env(POWER_SPEF)
} else {

  # Estimate parasitics from the placement
  # An ideal clock net gets no wire estimate, so the clocks are propagated
  # while the wires are estimated. They are ideal again for the power,
  # because without a clock tree the propagated slews at the flip-flops
  # would be those of nets with hundreds of loads.
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  unset_propagated_clock [all_clocks]
}

# Check that the analysis sees the wires
set scene [sta::cmd_scene]
set wire_capacitance 0.0
foreach net [get_nets *] {
  set wire_capacitance [expr {$wire_capacitance + [$net wire_capacitance $scene max]}]
}
puts [format "power: %.1f pF of wire capacitance on %d nets" [expr {1e12 * $wire_capacitance}] \
  [llength [get_nets *]]]
if {!($wire_capacitance > 0.0)} {
  puts "power: FAIL: the nets carry no wire capacitance"
  exit 1
}

# Sum the power of a group of instances
proc instances_power {instances scene} {
  set total 0.0
  foreach instance $instances {
    set total [expr {$total + [lindex [sta::instance_power $instance $scene] 3]}]
  }
  return $total
}

# Charge the clock ports' nets to the block
# A net driven by a port has no driving cell, so its switching power is in no
# group. Before the tree the port nets reach every sink, and after it only
# the root buffers. Either way their power is added to the cells.
set clock_port_power 0.0
foreach clock [all_clocks] {
  set period [expr {1e-9 * [get_property $clock period]}]
  foreach port [get_property $clock sources] {
    set net [lindex [get_nets [get_full_name $port]] 0]
    set capacitance [$net capacitance $scene max]
    set net_power [expr {$capacitance * $supply_voltage * $supply_voltage / $period}]
    puts [format "power: clock net %s, %.3f pF, %.3f mW" [get_full_name $net] \
      [expr {1e12 * $capacitance}] [expr {1e3 * $net_power}]]
    set clock_port_power [expr {$clock_port_power + $net_power}]
  }
}

# Read the estimator's cells, its unnamed logic included
set listing $::env(ESTIMATOR_CELLS)
if {![file readable $listing]} {
  puts "power: FAIL: cannot read $listing"
  exit 1
}
set listing_file [open $listing]
set estimator_names [split [string trim [read $listing_file]] "\n"]
close $listing_file
set estimator_cells {}
foreach name $estimator_names {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    puts "power: FAIL: estimator cell $name is not in the design"
    exit 1
  }
  lappend estimator_cells $cell
}
if {[llength $estimator_cells] == 0} {
  puts "power: FAIL: $listing lists no cells"
  exit 1
}
set estimator_named [get_cells u_estimator*]
puts "power: estimator, [llength $estimator_cells] cells, [llength $estimator_named] of them named"

# Read the unit of every cell for the breakdown of the full load
# Each corner writes its breakdown beside its power report.
source [file join [file dirname [info script]] power_breakdown.tcl]
if {![info exists ::env(POWER_UNIT_MAP)]} {
  puts "power: FAIL: POWER_UNIT_MAP names no unit listing"
  exit 1
}
set units [breakdown_units $::env(POWER_UNIT_MAP)]
set core_period_ns [get_property [get_clocks core_clk] period]

# Measure each load from its own activity
# Every activity file annotates the same pins, so each read overwrites all
# of the previous one. The count that the conversion wrote beside each file
# is checked, so that a file whose names miss the netlist stops here instead
# of falling back on propagated activity.
set activity_dir $::env(ACTIVITY_DIR)
set activity_format $::env(ACTIVITY_FORMAT)
if {$activity_format eq "saif"} {
  set suffix pins.saif
} else {
  set suffix flat.vcd
}
set loads {full workload half half_width idle idle}
set failures 0
foreach {load run} $loads {
  set activity $activity_dir/$run.$suffix
  if {![file exists $activity] || ![file exists $activity.pins]} {
    puts "power: FAIL: $activity or its pin count is missing"
    exit 1
  }
  set count_file [open $activity.pins]
  set expected [string trim [read $count_file]]
  close $count_file
  if {![info exists first_expected]} {
    set first_expected $expected
  } elseif {$expected != $first_expected} {
    puts "power: FAIL: $run annotates $expected pins where the full load annotates $first_expected"
    exit 1
  }

  puts "power: $load load from $activity"
  sta::redirect_string_begin
  if {$activity_format eq "saif"} {
    read_saif -scope design $activity
  } else {
    read_vcd -scope design $activity
  }
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  puts -nonewline $annotation
  if {![regexp "$activity_format\\s+(\\d+)" $annotation -> annotated]} {
    set annotated 0
  }
  if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    set unannotated 0
  }
  set pin_count [expr {$annotated + $unannotated}]
  puts "power: $load load, $annotated of $expected pins annotated, $pin_count pins in the design"
  if {$annotated == 0 || $annotated < 0.99 * $expected} {
    puts "power: FAIL: the activity of $run does not match the netlist"
    exit 1
  }

  # Gate-level activity must cover the netlist, clock pins included
  if {$activity_format eq "saif"} {
    set share [expr {double($annotated) / $pin_count}]
    puts [format "power: %s load, %.2f%% of the design's pins annotated" $load [expr {100.0 * $share}]]
    if {$share < 0.95} {
      puts "power: FAIL: $run annotates under 95% of the design's pins"
      exit 1
    }

    # Count where the registers' clock pins take their activity from
    # A pin on an ungated clock net takes the clock's own rate, which is the
    # rate that the simulation shows there.
    set origins {}
    foreach pin [all_registers -clock_pins] {
      dict incr origins [lindex [get_property $pin activity] 2]
    }
    puts "power: $load load, register clock pins by origin of their activity: $origins"
  }

  report_power
  set groups [sta::design_power $scene]
  set total [lindex $groups 3]
  set leakage [lindex $groups 2]
  set sequential [lindex $groups 7]
  set combinational [lindex $groups 11]
  set clock [lindex $groups 15]
  set macro [lindex $groups 19]
  set estimator [instances_power $estimator_cells $scene]
  puts [format "power: %s load, estimator %.3f mW, its named cells alone %.3f mW" $load \
    [expr {1e3 * $estimator}] [expr {1e3 * [instances_power $estimator_named $scene]}]]
  if {!($total > 0.0)} {
    puts "power: FAIL: no power for the $load load"
    exit 1
  }

  # Break the full load down, and check that the cells add up to the groups
  if {$load eq "full"} {
    set breakdown_report [file rootname $::env(POWER_REPORT)]_breakdown.rpt
    set summed [power_breakdown $scene $units $core_period_ns $load $corner $breakdown_report]
    set cells_only [expr {$total - $macro}]
    puts [format "power: breakdown sums to %.3f mW, the groups give %.3f mW without the banks" \
      [expr {1e3 * $summed}] [expr {1e3 * $cells_only}]]
    if {abs($summed - $cells_only) > 0.005 * $cells_only} {
      puts "power: FAIL: the breakdown misses the cells' power by over 0.5%"
      exit 1
    }
  }
  set total [expr {$total + $clock_port_power}]
  set power($load,total) $total
  set power($load,cells) [expr {$total - $macro}]
  set power($load,macro) $macro
  set power($load,sequential) $sequential
  set power($load,combinational) $combinational
  set power($load,clock) $clock
  set power($load,estimator) $estimator
  set power($load,leakage) $leakage
}

# Print the table
set lines {}
lappend lines "corner $corner ($corner_suffix)"
lappend lines [format "%-6s %8s %8s %8s %8s %8s %8s %8s %8s %8s %9s %10s %10s" \
  load "seq mW" "comb mW" "clock mW" "ports mW" "cells mW" "macro mW" "total mW" "leak mW" \
  "est mW" "est share" "cells/full" "total/full"]
foreach {load run} $loads {
  set cells_ratio [expr {$power($load,cells) / $power(full,cells)}]
  set total_ratio [expr {$power($load,total) / $power(full,total)}]
  set power($load,cells_ratio) $cells_ratio
  set power($load,total_ratio) $total_ratio
  lappend lines [format "%-6s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.1f%% %9.1f%% %9.1f%%" \
    $load [expr {1e3 * $power($load,sequential)}] [expr {1e3 * $power($load,combinational)}] \
    [expr {1e3 * $power($load,clock)}] [expr {1e3 * $clock_port_power}] \
    [expr {1e3 * $power($load,cells)}] [expr {1e3 * $power($load,macro)}] \
    [expr {1e3 * $power($load,total)}] [expr {1e3 * $power($load,leakage)}] \
    [expr {1e3 * $power($load,estimator)}] \
    [expr {100.0 * $power($load,estimator) / $power($load,cells)}] \
    [expr {100.0 * $cells_ratio}] [expr {100.0 * $total_ratio}]]
}

# Judge the limits and budgets
proc verdict {name value limit kind} {
  upvar failures failures
  set percent [format "%.1f%%" [expr {100.0 * $value}]]
  set bound [format "%.0f%%" [expr {100.0 * $limit}]]
  if {$value <= $limit} {
    return [format "%-5s %-40s %7s against %s %s" pass $name $percent $kind $bound]
  }
  if {$kind eq "limit"} {
    incr failures
    set outcome FAIL
  } else {
    set outcome over
  }
  return [format "%-5s %-40s %7s against %s %s" $outcome $name $percent $kind $bound]
}
lappend lines [verdict "idle standard cells / full" $power(idle,cells_ratio) 0.15 limit]
lappend lines [verdict "idle standard cells / full" $power(idle,cells_ratio) 0.08 budget]
lappend lines [verdict "half width standard cells / full" $power(half,cells_ratio) 0.65 limit]
lappend lines [verdict "half width total / full" $power(half,total_ratio) 0.65 limit]

# Judge the targets of release 1.3
# A target that signoff/pending lists is reported as listed and does not
# fail, and a listed target that is met fails, so that its row is removed.
set pending_keys {}
if {[info exists ::env(POWER_PENDING)]} {
  set pending_file [open $::env(POWER_PENDING)]
  foreach line [split [read $pending_file] "\n"] {
    if {[regexp {^([A-Za-z0-9_:*.-]+)\s} $line -> key]} {
      lappend pending_keys $key
    }
  }
  close $pending_file
}
proc target {name value bound unit key} {
  upvar failures failures pending_keys pending_keys
  set listed [expr {[lsearch -exact $pending_keys $key] >= 0}]
  set shown [format "%-40s %7.2f%s against target %.2f%s" $name $value $unit $bound $unit]
  if {$value <= $bound} {
    if {$listed} {
      incr failures
      return "FAIL  $shown, met but still listed as $key in signoff/pending"
    }
    return "pass  $shown"
  }
  if {$listed} {
    return "over  $shown, listed as $key"
  }
  incr failures
  return "FAIL  $shown"
}
# Each speed grade has its own targets, at its own period: the 125 MHz
# grade release 1.3's, the 133 MHz grade those scaled by 8.0 / 7.5. The
# keys in signoff/pending carry the grade.
set grade_targets {125 {typ 49.7 slow 40.3} 133 {typ 53.0 slow 43.0}}
if {![info exists ::env(POWER_GRADE)] || ![dict exists $grade_targets $::env(POWER_GRADE)]} {
  puts "power: FAIL: POWER_GRADE names no grade of [dict keys $grade_targets]"
  exit 1
}
set grade $::env(POWER_GRADE)
set grade_periods {125 8.0 133 7.5}
if {abs($core_period_ns - [dict get $grade_periods $grade]) > 1e-6} {
  puts "power: FAIL: the $grade MHz grade is timed at $core_period_ns ns, not [dict get $grade_periods $grade] ns"
  exit 1
}
lappend lines "grade $grade MHz, core period $core_period_ns ns"
lappend lines [target "full-load standard cells" [expr {1e3 * $power(full,cells)}] \
  [dict get $grade_targets $grade $corner] " mW" cell_power_${corner}_$grade]
lappend lines [target "estimator share of full-load cells" \
  [expr {100.0 * $power(full,estimator) / $power(full,cells)}] 12.0 % estimator_power_budget_$grade]

set report [open $::env(POWER_REPORT) w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
if {$failures > 0} {
  puts "power: FAIL: limits missed: $failures"
  exit 1
}
puts "power: every limit holds"
