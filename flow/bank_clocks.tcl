# Bank clocks with a designed offset
#
# The banks that bank_clock_offsets names (flow/settings.tcl) come off the
# clock tree before it is built, so that the tree builder balances the
# flip-flops alone. Once the tree stands, each such bank is clocked from the
# deepest point of the ungated tree that it shares with its capture
# registers, the clock input of the first clock gate on their path, through
# a buffer beside that point and delay buffers beside the bank, until its
# arrival is the capture registers' mean arrival plus the offset.

# Take the offset banks' clock pins off their nets, and give back a list of
# {bank pin net offset} for attach_offset_banks
proc detach_offset_banks {} {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach {pattern offset} $::bank_clock_offsets {
      if {![string match $pattern [$inst getName]]} {
        continue
      }
      set iterm [$inst findITerm A_CLK]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "bank_clocks: [$inst getName] has no connected A_CLK"
      }
      lappend detached [list [$inst getName] A_CLK [[$iterm getNet] getName] $offset]
      $iterm disconnect
      break
    }
  }
  puts "bank_clocks: [llength $detached] banks taken off the clock tree"
  return $detached
}

# Latest clock arrival at a pin at the slow corner, in ns
proc bank_clock_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "bank_clocks: no clock arrival at $pin"
  }
  return $arrival
}

# The capture registers of a bank: the clocked cells that its outputs reach
proc bank_capture_clock_pins {bank} {
  set outputs [get_pins -of_objects [get_cells $bank] -filter "direction==output"]
  set pins {}
  foreach end [get_fanout -from $outputs -endpoints_only] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_clock==1"] {
      lappend pins [get_full_name $clock_pin]
    }
  }
  return [lsort -unique $pins]
}

# The clock input pin of the topmost clock gate between a clock pin and the
# clock port; the net there is ungated and shared with the pin's path
proc ungated_tap_pin {clock_pin} {
  set block [ord::get_db_block]
  set pin $clock_pin
  set tap ""
  for {set hops 0} {$hops < 64} {incr hops} {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "bank_clocks: no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "bank_clocks: $pin is on no net"
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set input CLK
      set tap [$inst getName]/CLK
    } else {
      set input A
    }
    if {[$inst findITerm $input] eq "NULL"} {
      error "bank_clocks: clock driver [$inst getName] ($master) has no pin $input"
    }
    set pin [$inst getName]/$input
  }
  if {$tap eq ""} {
    error "bank_clocks: no clock gate on the path of $clock_pin"
  }
  return $tap
}

# Mark the nets of a bank's new clock path as clock nets, from the bank's
# pin up to the tap, so that estimates price them as the router will route
# them
proc mark_bank_clock_nets {pin} {
  set block [ord::get_db_block]
  set term [$block findITerm $pin]
  for {set hops 0} {$hops < 32} {incr hops} {
    set net [$term getNet]
    if {$net eq "NULL" || ![string match bank_clock_* [$net getName]]} {
      return
    }
    $net setSigType CLOCK
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return
    }
    set term [[$driver getInst] findITerm A]
  }
}

# Add delay buffers beside a bank's clock pin until it arrives no earlier
# than its target less half the tolerance; give back how many were added
proc delay_bank_clock {bank pin_name target first} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set iterm [[$block findInst $bank] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [$pin_box yMin]
  set safe [regsub -all {[^A-Za-z0-9]+} $bank _]
  set count $first
  while {[bank_clock_arrival $bank/$pin_name] < $target - $::bank_clock_tolerance / 2 && $count < $first + 16} {
    incr count
    set net [get_nets -of_objects [get_pins $bank/$pin_name]]
    insert_buffer -buffer_cell sg13g2_buf_2 -net $net -load_pins [get_pins $bank/$pin_name] \
      -location [list [expr {$pin_x / $units}] [expr {$pin_y / $units - 12}]] \
      -buffer_name bank_clock_${safe}_$count -net_name bank_clock_${safe}_$count
    mark_bank_clock_nets $bank/$pin_name
    estimate_parasitics -placement
  }
  return [expr {$count - $first}]
}

# Clock each detached bank at its target arrival
# One root buffer at each tap takes all of its banks, so that the tap net
# gains a single load, and a buffer for each bank beside the root drives
# the wire to that bank, where delay buffers bring it to its target.
proc attach_offset_banks {detached} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set tolerance $::bank_clock_tolerance
  unset_timing_derate

  # Targets and taps, from the tree without the banks
  set taps [dict create]
  foreach entry $detached {
    lassign $entry bank pin_name old_net offset
    set captures [bank_capture_clock_pins $bank]
    if {[llength $captures] == 0} {
      error "bank_clocks: $bank feeds no clocked register"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $captures {bank_clock_arrival $pin}]] / [llength $captures]}]
    set tap [ungated_tap_pin [lindex $captures 0]]
    dict lappend taps $tap [list $bank $pin_name $offset $mean [llength $captures]]
  }

  set root_count 0
  set ::bank_clock_state [dict create]
  dict for {tap banks} $taps {
    if {[llength $banks] > 8} {
      error "bank_clocks: [llength $banks] banks on the tap $tap, more than the fanout limit of 8"
    }
    set tap_term [$block findITerm $tap]
    set tap_net [$tap_term getNet]
    set tap_arrival [bank_clock_arrival $tap]
    lassign [[$tap_term getInst] getLocation] tap_x tap_y
    set location [list [expr {$tap_x / $units}] [expr {$tap_y / $units}]]
    set pins {}
    foreach bank_entry $banks {
      lassign $bank_entry bank pin_name
      [[$block findInst $bank] findITerm $pin_name] connect $tap_net
      lappend pins [get_pins $bank/$pin_name]
    }
    incr root_count
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$tap_net getName]] -load_pins $pins \
      -location $location -buffer_name bank_clock_root_$root_count -net_name bank_clock_root_$root_count
    set root_net [get_nets -of_objects [lindex $pins 0]]

    foreach bank_entry $banks {
      lassign $bank_entry bank pin_name offset mean capture_count
      set iterm [[$block findInst $bank] findITerm $pin_name]
      set target [expr {$mean + $offset}]
      set safe [regsub -all {[^A-Za-z0-9]+} $bank _]
      insert_buffer -buffer_cell sg13g2_buf_8 -net $root_net -load_pins [get_pins $bank/$pin_name] \
        -location $location -buffer_name bank_clock_${safe}_0 -net_name bank_clock_${safe}_0
      mark_bank_clock_nets $bank/$pin_name
      estimate_parasitics -placement
      if {[bank_clock_arrival $bank/$pin_name] > $target + $tolerance / 2} {
        error [format "bank_clocks: %s arrives at %.3f ns from the tap %s, later than its target %.3f ns" \
          $bank [bank_clock_arrival $bank/$pin_name] $tap $target]
      }

      # Delay buffers beside the bank's clock pin until it arrives in time
      set count [delay_bank_clock $bank $pin_name $target 0]
      dict set ::bank_clock_state $bank [list $pin_name $target $count $mean $capture_count $tap $tap_arrival $offset]
    }
  }
  # Legalize, and top up any bank that the moves left early
  detailed_placement
  estimate_parasitics -placement
  set report {}
  dict for {bank state} $::bank_clock_state {
    lassign $state pin_name target count mean capture_count tap tap_arrival offset
    set captures [bank_capture_clock_pins $bank]
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $captures {bank_clock_arrival $pin}]] / [llength $captures]}]
    set target [expr {$mean + $offset}]
    incr count [delay_bank_clock $bank $pin_name $target $count]
    set arrival [bank_clock_arrival $bank/$pin_name]
    set built [expr {$arrival - $mean}]
    lappend report [format "bank_clocks: %s tap %s at %.3f ns, %d delay buffers, clock %.3f ns,\
      %d capture registers at %.3f ns on average, offset %+.3f ns (target %+.3f)" \
      $bank $tap $tap_arrival $count $arrival $capture_count $mean $built $offset]
    if {abs($built - $offset) > $tolerance} {
      error [lindex $report end]
    }
  }
  foreach cell [get_cells -quiet bank_clock_*] {
    set_dont_touch $cell
  }
  puts [join $report \n]
}
