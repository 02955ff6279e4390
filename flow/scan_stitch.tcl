# Scan chain stitching

source [file join [file dirname [info script]] scan_procs.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# Collect the scan flip-flops with their clock and place
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan: no clock port found behind [$inst getName]"
  }
  set box [$inst getBBox]
  lappend flops [list $inst $clock [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
  error "scan: only $flop_count flip-flops"
}

# Order each clock's flip-flops along a serpentine of horizontal bands
# The band height is twice the mean spacing of the flip-flops, so that one
# band holds about two of them across its height.
set core [$block getCoreArea]
set band [expr {int(2 * sqrt(double([$core dx]) * [$core dy] / $flop_count))}]
set keyed {}
foreach flop $flops {
  lassign $flop inst clock x y
  set row [expr {($y - [$core yMin]) / $band}]
  set along [expr {$row % 2 ? [$core xMax] - $x : $x - [$core xMin]}]
  lappend keyed [list $clock [expr {wide($row) * 100000000 + $along}] $inst]
}

# Put the clock with the most flip-flops first, so that one chain at most
# passes between clocks
set clock_counts [dict create]
foreach flop $flops {
  dict incr clock_counts [lindex $flop 1]
}
set by_count {}
dict for {clock count} $clock_counts {
  lappend by_count [list $count $clock]
}
set order {}
foreach clock [lmap pair [lsort -integer -decreasing -index 0 $by_count] {lindex $pair 1}] {
  set members {}
  foreach item $keyed {
    if {[lindex $item 0] eq $clock} {
      lappend members $item
    }
  }
  foreach item [lsort -integer -index 1 $members] {
    lappend order [list [lindex $item 2] $clock]
  }
  puts [format "scan: %6d flip-flops on %s" [dict get $clock_counts $clock] $clock]
}

# Cut the order into balanced chains
set base [expr {$flop_count / $scan_chain_count}]
set extra [expr {$flop_count % $scan_chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  lappend chains [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
}

# End no chain on a synchronizer's first stage
# The last flip-flop of the same clock that is no first stage moves to the end.
set ordered_chains {}
foreach members $chains {
  set last [lindex $members end]
  if {[is_sync_first_stage [lindex $last 0]]} {
    set found -1
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
      set item [lindex $members $index]
      if {[lindex $item 1] eq [lindex $last 1] && ![is_sync_first_stage [lindex $item 0]]} {
        set found $index
        break
      }
    }
    if {$found < 0} {
      error "scan: no flip-flop to end a chain on"
    }
    set item [lindex $members $found]
    set members [concat [lreplace $members $found $found] [list $item]]
  }
  lappend ordered_chains $members
}

# Make a net on an output pin that has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Take a port off its net and remove the cell that drove only the port
proc release_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect

  # Rename a shared net that still bears the port's name
  # Synthesis names a constant net after the first port it drives and may
  # feed logic from it. Left so, the netlist writer takes it for the port.
  if {[$net getName] eq [$bterm getName]} {
    $net rename "scan_released_[string map {\[ _ \] {}} [$bterm getName]]"
  }

  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# Stitch the chains
set scan_enable [[$block findBTerm scan_en] getNet]
set lockups 0
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# Scan chains, written by flow/scan_stitch.tcl"
puts $chain_file "# chain position instance clock, names as in the netlist without escapes"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous ""
  set position 0
  foreach item [lindex $ordered_chains $chain] {
    lassign $item inst clock

    # Hold the data through a lockup latch where the clock changes
    # The latch is open while the sending clock is low, so the receiving
    # flip-flop sees the bit a half period later whatever the skew.
    if {$previous ne "" && $clock ne [lindex $previous 1]} {
      set sender [lindex $previous 0]
      set location [$sender getLocation]
      set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] "scan_lockup_$chain"]
      set tie [odb::dbInst_create $block [$db findMaster $tie_high] "scan_lockup_tie_$chain"]
      foreach cell [list $latch $tie] {
        $cell setLocation [lindex $location 0] [lindex $location 1]
        $cell setPlacementStatus PLACED
      }
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$sender findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [output_net $tie L_HI]
      set net [output_net $latch Q]
      puts $chain_file "$chain $position [string map {\\ {}} [$latch getName]] lockup"
      incr lockups
    }

    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $scan_enable
    set net [output_net $inst Q]
    puts $chain_file "$chain $position [string map {\\ {}} [$inst getName]] $clock"
    incr position
    set previous $item
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  release_port $scan_out
  $scan_out connect $net
  puts [format "scan: chain %d has %d flip-flops" $chain $position]
}
close $chain_file
puts "scan: $lockups lockup latches"
