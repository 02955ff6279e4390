# Timing ECO on the routed database
#
# Reads the detailed route (5_route.odb), times its extracted wires on the
# functional constraints at the slow corner and on the flow's at both, and
# repairs what still fails there: setup by sizing and buffering on the
# failing paths, hold by hold buffers. Every cell that the repair leaves
# alone is locked while the changed cells are legalized, the wires of every
# net whose pins changed or moved are taken up, and the incremental global
# route and the detailed route route those nets again. With nothing failing
# the routed database is written on unchanged. The result is 5_eco.odb,
# which the finishing stage reads.

source [file join [file dirname [info script]] route_procs.tcl]
set results $::env(RESULTS_DIR)

read_db $results/5_route.odb
add_shift_mode
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Aim 0.15 ns beyond the target. Sign-off's slow corner takes 12% more wire
# capacitance than this extraction, which on nets of over 0.6 ns slew cost a
# path 0.11 ns on the first layout of the repaired register block.
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.15}]

# Note every cell's place and master
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Time the extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_corner_timing eco_start extracted
read_sdc $::env(REPORT_SDC_FILE)
set setup [sta::worst_slack -max]
read_flow_constraints
set hold [sta::worst_slack -min]
puts [format "timing_eco: before, worst setup %.3f ns, worst hold %.3f ns" $setup $hold]
foreach {scene side} {slow max fast min shift_slow max shift_fast min} {
  report_checks -path_delay $side -scenes $scene -group_path_count 5 -endpoint_path_count 1 -slack_max 0 \
    -fields {slew capacitance fanout} -digits 3 > $results/5_eco_before_${scene}_$side.rpt
}

if {$setup >= 0 && $hold >= 0} {
  puts "timing_eco: nothing fails, the routed database stands unchanged"
} else {
  # Repair on the extracted wires, with global routing open for the new nets
  global_route -start_incremental
  if {$setup < 0} {
    read_sdc $::env(REPORT_SDC_FILE)
    # Pins of commutative inputs may swap here, which keeps each gate's
    # function: the last misses of the first 7.5 ns layouts were port paths
    # into clock-gate enables with sizing already spent
    set eco_options [expr {[info exists ::env(ECO_REPAIR_OPTIONS)] ? $::env(ECO_REPAIR_OPTIONS) : {}}]
    repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_options
    read_flow_constraints
  }
  if {[sta::worst_slack -min] < 0} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
  }

  # Legalize the changed cells alone
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Take up the wires of every net of a new, resized or moved cell
  set moved 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $start $name] && [dict get $start $name] eq $now} {
      continue
    }
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [lindex $now 0]} {
      incr moved
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "timing_eco: [llength $changed] cells new or resized, $moved moved, [dict size $nets] nets routed again"
  global_route -end_incremental

  # Route in detail, and repair the antennas that the route left
  set drc_report [file join [file normalize $results] 5_eco_drc.rpt]
  set detail_options [expr {[info exists ::env(DETAIL_OPTIONS)] ? $::env(DETAIL_OPTIONS) : {}}]
  detailed_route -output_drc $drc_report -verbose 1 {*}$detail_options
  set antenna_report [file join [file normalize $results] 5_eco_antennas.rpt]
  set antennas [check_antennas -report_file $antenna_report]
  for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
    puts "timing_eco: antenna round $round, $antennas nets"
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $drc_report -verbose 1 {*}$detail_options
    set antennas [check_antennas -report_file $antenna_report]
  }
  puts "timing_eco: $antennas antenna violations, [router_violations $drc_report] router violations,\
    [check_wiring] wiring faults"
}

# Save before extraction, which drops the router's patches
report_cell_area eco
write_db $results/5_eco.odb
write_def $results/5_eco.def

# Time the extracted wires again
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_corner_timing eco extracted
