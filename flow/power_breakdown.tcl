# Standard-cell power by unit and by group, and the largest consumers
#
# Sourced by power.tcl after a load's activity is read. Each cell's power is
# taken alone and put in one group:
#   flops        flip-flops and lockup latches, their clock pins included
#   clock_gates  the integrated clock gates
#   clock_tree   the clock-tree builder's buffers (clkbuf_*, clkload*)
#   comb         every other logic cell, the repair buffers included
#   other        ties, antenna diodes, taps and fill
# The unit of each cell comes from the listing that scripts/unit_cells.py
# writes (named cells by their name, unnamed logic by the cell that it
# feeds, clock-tree buffers by the registers below them). The banks are left
# out, since the tables are of standard cells.

proc breakdown_group {name master} {
  if {[string match "clkbuf_*" $name] || [string match "clkload*" $name]} {
    return clock_tree
  }
  if {[regexp {^sg13g2_s?lgcp} $master]} {
    return clock_gates
  }
  if {[regexp {^sg13g2_(s?df|dl)} $master]} {
    return flops
  }
  if {[regexp {^sg13g2_(tie|antenna|fill|decap|tap)} $master]} {
    return other
  }
  return comb
}

# A register's family: its name without bit and array indices
proc breakdown_family {name} {
  regsub -all {\\?\[[0-9]+\\?\]} $name "" family
  regsub {\$_[A-Z0-9_]+$} $family "" family
  return $family
}

# Read the listing of every cell with its unit
proc breakdown_units {listing} {
  if {![file readable $listing]} {
    puts "power: FAIL: cannot read the unit listing $listing"
    exit 1
  }
  set units [dict create]
  set listing_file [open $listing]
  while {[gets $listing_file line] >= 0} {
    if {[llength $line] != 2} {
      puts "power: FAIL: unparsed line in $listing: $line"
      exit 1
    }
    dict set units [lindex $line 0] [lindex $line 1]
  }
  close $listing_file
  return $units
}

# Measure, print and write the breakdown of the load now annotated
# $period_ns normalises pin activity to the core clock's cycles.
proc power_breakdown {scene units period_ns load corner report_name} {
  set groups {flops clock_gates clock_tree comb other}
  set cell_total 0.0
  set leakage_total 0.0
  set unit_names {}
  set missing 0
  set repair_count [dict create]
  set repair_power [dict create]
  array set cell_power {}
  array set family_power {}
  array set family_count {}
  array set family_clock {}
  array set family_data {}
  foreach instance [get_cells *] {
    set name [get_full_name $instance]
    set master [get_property $instance ref_name]
    if {[string match "RM_IHPSG13_*" $master]} {
      continue
    }
    if {[dict exists $units $name]} {
      set unit [dict get $units $name]
    } else {
      # Cells that the netlist does not hold, such as fill and taps
      set unit none
      incr missing
    }
    set group [breakdown_group $name $master]
    lassign [sta::instance_power $instance $scene] internal switching leakage total
    if {[lsearch -exact $unit_names $unit] < 0} {
      lappend unit_names $unit
    }
    foreach key [list "$unit,$group" "$unit,all" "all,$group" "all,all"] {
      if {![info exists cell_power($key)]} {
        set cell_power($key) 0.0
        set cell_count($key) 0
      }
      set cell_power($key) [expr {$cell_power($key) + $total}]
      incr cell_count($key)
    }
    set leakage_total [expr {$leakage_total + $leakage}]

    # Buffers of the repairs, named by the placer and the resizer
    if {$group eq "comb" && [regexp {^(rebuffer|hold|fanout|split)} $name -> kind]} {
      dict incr repair_count $kind
      dict set repair_power $kind [expr {([dict exists $repair_power $kind] ? [dict get $repair_power $kind] : 0.0) + $total}]
    }

    # Register families, with their clock-pin and output activity
    if {$group eq "flops" || $group eq "clock_gates"} {
      set family "[breakdown_family $name] ($group)"
      if {![info exists family_power($family)]} {
        set family_power($family) 0.0
        set family_count($family) 0
        set family_clock($family) 0.0
        set family_data($family) 0.0
      }
      set family_power($family) [expr {$family_power($family) + $total}]
      incr family_count($family)
      set clock_pin [get_pins -quiet $name/CLK]
      if {[llength $clock_pin] == 1} {
        set density [lindex [get_property $clock_pin activity] 0]
        set family_clock($family) [expr {$family_clock($family) + $density}]
      }
      set output [get_pins -quiet [expr {$group eq "flops" ? "$name/Q" : "$name/GCLK"}]]
      if {[llength $output] == 1} {
        set density [lindex [get_property $output activity] 0]
        set family_data($family) [expr {$family_data($family) + $density}]
      }
    }
  }

  # Units by total, largest first
  set ordered {}
  foreach unit $unit_names {
    lappend ordered [list $unit $cell_power($unit,all)]
  }
  set ordered [lsort -real -decreasing -index 1 $ordered]

  set lines {}
  lappend lines "breakdown $load load, corner $corner, standard cells in mW"
  lappend lines [format "%-22s %7s %9s %9s %9s %9s %9s %9s %7s" unit cells flops clock_gates \
    clock_tree comb other total share]
  set all_total $cell_power(all,all)
  foreach row [concat $ordered [list [list all $all_total]]] {
    set unit [lindex $row 0]
    set fields [list [format "%-22s %7d" $unit $cell_count($unit,all)]]
    foreach group $groups {
      set value [expr {[info exists cell_power($unit,$group)] ? $cell_power($unit,$group) : 0.0}]
      lappend fields [format "%9.3f" [expr {1e3 * $value}]]
    }
    lappend fields [format "%9.3f %6.1f%%" [expr {1e3 * $cell_power($unit,all)}] \
      [expr {100.0 * $cell_power($unit,all) / $all_total}]]
    lappend lines [join $fields " "]
  }
  set fields [list [format "%-22s %7s" "group share" ""]]
  foreach group $groups {
    set value [expr {[info exists cell_power(all,$group)] ? $cell_power(all,$group) : 0.0}]
    lappend fields [format "%8.1f%%" [expr {100.0 * $value / $all_total}]]
  }
  lappend lines [join $fields " "]
  dict for {kind count} $repair_count {
    lappend lines [format "repair buffers %-9s %7d cells %9.3f mW, within comb" $kind $count \
      [expr {1e3 * [dict get $repair_power $kind]}]]
  }
  lappend lines [format "leakage of the standard cells %.3f mW; %d cells not in the unit listing (fill, taps)" \
    [expr {1e3 * $leakage_total}] $missing]

  # The largest register and clock-gate families
  # Clock edges are counted per core cycle (an open clock gives 1.0), and
  # output toggles per core cycle, both as the family's mean.
  set families {}
  foreach family [array names family_power] {
    lappend families [list $family $family_power($family)]
  }
  set families [lsort -real -decreasing -index 1 $families]
  lappend lines "largest register and clock-gate families, $load load, corner $corner"
  lappend lines [format "%-58s %6s %8s %8s %11s %11s" family cells mW share "clk edges" "out toggles"]
  foreach row [lrange $families 0 29] {
    set family [lindex $row 0]
    set count $family_count($family)
    set edges [expr {$family_clock($family) / $count * $period_ns * 1e-9 / 2.0}]
    set toggles [expr {$family_data($family) / $count * $period_ns * 1e-9}]
    lappend lines [format "%-58s %6d %8.3f %7.2f%% %11.3f %11.3f" $family $count \
      [expr {1e3 * $family_power($family)}] [expr {100.0 * $family_power($family) / $all_total}] \
      $edges $toggles]
  }

  # The largest families of each unit
  foreach row $ordered {
    set unit [lindex $row 0]
    set shown 0
    foreach family_row $families {
      set family [lindex $family_row 0]
      if {![string match "$unit.*" $family] || $shown == 5} {
        continue
      }
      if {$shown == 0} {
        lappend lines "largest families of $unit"
      }
      set count $family_count($family)
      lappend lines [format "  %-56s %6d %8.3f %7.2f%% %11.3f %11.3f" $family $count \
        [expr {1e3 * $family_power($family)}] [expr {100.0 * $family_power($family) / $all_total}] \
        [expr {$family_clock($family) / $count * $period_ns * 1e-9 / 2.0}] \
        [expr {$family_data($family) / $count * $period_ns * 1e-9}]]
      incr shown
    }
  }

  set report [open $report_name w]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
  return $all_total
}
