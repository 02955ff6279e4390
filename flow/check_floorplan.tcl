# Floorplan and scan check

set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir floorplan_procs.tcl]
source [file join $flow_dir scan_procs.tcl]
set_thread_count $thread_count

# Read the placed design
source [file join $flow_dir views.tcl]
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Record each check under its key
# A FAIL line starts with its key, so that a known miss can be told from a
# new one. The key is one word without a colon.
set failed_keys {}
proc check {key passed message} {
  if {![regexp {^[a-z_]+$} $key]} {
    error "check key '$key' is not one word"
  }
  puts "[expr {$passed ? {pass} : {FAIL}}]: $key $message"
  if {!$passed} {
    incr ::failures
    if {$key ni $::failed_keys} {
      lappend ::failed_keys $key
    }
  }
}
set failures 0
proc microns {value} {
  return [expr {$value / $::units}]
}
proc near {value expected tolerance} {
  return [expr {abs($value - $expected) <= $tolerance}]
}

puts "check: utilization"

# Compare cell and bank area with the core
# The outline gives 62% with the routed design's cells, fill left out. On
# the routed design the check holds utilization within one point of that.
# On the placed design, before the clock tree and repair add about 3% of
# cells, it only checks that the outline still fits the netlist, within 10
# points either way.
set window [expr {[info exists ::env(UTILIZATION_WINDOW)] ? $::env(UTILIZATION_WINDOW) : 0.10}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
puts [format "check: utilization is %.1f%% of the core" [expr {100 * $utilization}]]
check floorplan_utilization [expr {abs($utilization - $utilization_target) <= $window}] \
  [format "utilization %.1f%% (cells and banks %.0f um2 in a core of %.0f um2), target %.0f%% within %.0f points" \
    [expr {100 * $utilization}] $cell_area $core_area [expr {100 * $utilization_target}] [expr {100 * $window}]]

puts "check: banks"

# Hold each bank to the plan
# Plan coordinates count from the nominal core corner, 20 um inside the die.
# The three bank columns stand against the east end of the rows with 40 um
# gaps, and the rows stack down from the nominal top of the core. x must
# match within half a micron, since the columns start on the 0.48 um site
# grid. The rows' grid puts the top of the rows 3.48 um under the nominal
# core edge, so y may be up to 4 um lower.
set line_banks [find_banks $bank_512]
set store_banks [find_banks $bank_256]
check bank_count [expr {[dict size $line_banks] == 8 && [dict size $store_banks] == 2}] \
  "8 line-buffer and 2 trajectory-store banks found"
set line_master [[ord::get_db] findMaster $bank_512]
set store_master [[ord::get_db] findMaster $bank_256]
set line_width [microns [$line_master getWidth]]
set line_height [microns [$line_master getHeight]]
set store_height [microns [$store_master getHeight]]
set rows_east [expr {[microns [[$block getCoreArea] xMax]] - $core_inset}]
set column_0 [expr {$rows_east - 3 * $line_width - 2 * 40.0}]
set column_1 [expr {$column_0 + $line_width + 40.0}]
set column_2 [expr {$column_1 + $line_width + 40.0}]
set row_a [expr {$die_height - 2 * $core_inset - $line_height}]
set row_b [expr {$row_a - 200.0 - $line_height}]
set row_c [expr {$row_b - 40.0 - $line_height}]
set store_0 [expr {$row_b - 40.0 - $store_height}]
set store_1 [expr {$store_0 - 60.0 - $store_height}]
set plan [list \
  line 0 $column_0 $row_a R0 \
  line 1 $column_1 $row_a R0 \
  line 2 $column_2 $row_a R0 \
  line 3 $column_0 $row_b MX \
  line 4 $column_1 $row_b MX \
  line 5 $column_2 $row_b MX \
  line 6 $column_1 $row_c R0 \
  line 7 $column_2 $row_c R0 \
  store 0 $column_0 $store_0 R0 \
  store 1 $column_0 $store_1 MX]
foreach {kind index plan_x plan_y plan_orient} $plan {
  set banks [expr {$kind eq "line" ? $line_banks : $store_banks}]
  if {![dict exists $banks $index]} {
    check bank_place 0 "$kind bank $index is missing"
    continue
  }
  set inst [dict get $banks $index]
  set box [$inst getBBox]
  set x [expr {[microns [$box xMin]] - $core_inset}]
  set y [expr {[microns [$box yMin]] - $core_inset}]
  set orient [$inst getOrient]
  check bank_place [expr {[near $x $plan_x 0.5] && $y <= $plan_y + 0.5 && $y >= $plan_y - 4.0
      && $orient eq $plan_orient && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    [format "%s bank %d at (%.2f, %.2f) %s %s, plan (%.2f, %.2f) %s" $kind $index $x $y \
      $orient [$inst getPlacementStatus] $plan_x $plan_y $plan_orient]
}

# Hold the gaps between banks exactly
proc bank_box {kind index} {
  set banks [expr {$kind eq "line" ? $::line_banks : $::store_banks}]
  if {![dict exists $banks $index]} {
    return {0 0 0 0}
  }
  set box [[dict get $banks $index] getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach {west east} {0 1 1 2 3 4 4 5 6 7} {
  set gap [expr {[lindex [bank_box line $east] 0] - [lindex [bank_box line $west] 2]}]
  check bank_gap [near $gap 40.0 0.01] [format "gap between banks %d and %d is %.2f um, plan 40" $west $east $gap]
}
foreach {upper lower plan_gap name} {0 3 200.0 "stripe AB" 4 7 40.0 "row B to row C"} {
  set gap [expr {[lindex [bank_box line $upper] 1] - [lindex [bank_box line $lower] 3]}]
  check bank_stripe [near $gap $plan_gap 0.01] [format "%s is %.2f um, plan %.0f" $name $gap $plan_gap]
}
set gap [expr {[lindex [bank_box store 0] 1] - [lindex [bank_box store 1] 3]}]
check bank_stripe [near $gap 60.0 0.01] [format "store stripe is %.2f um, plan 60" $gap]
set top [expr {[microns [[$block getCoreArea] yMax]] - [lindex [bank_box line 0] 3]}]
check bank_top [expr {$top >= 0 && $top < 0.01}] [format "row A is %.2f um under the top of the rows" $top]

puts "check: halos"

# Find cells in a bank or its halo
set halos {}
foreach banks [list $line_banks $store_banks] {
  dict for {index inst} $banks {
    set box [$inst getBBox]
    set margin [expr {int($bank_halo * $units)}]
    lappend halos [list [$inst getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set intruders [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach halo $halos {
    lassign $halo name x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      dict lappend intruders $name [$inst getName]
    }
  }
}
foreach halo $halos {
  set name [lindex $halo 0]
  set found [expr {[dict exists $intruders $name] ? [dict get $intruders $name] : {}}]
  check bank_halo [expr {[llength $found] == 0}] \
    "no cell within $bank_halo um of $name[expr {[llength $found] ? ": [llength $found] such as [lindex $found 0]" : ""}]"
}

puts "check: pins"

# Expected south order, west to east
proc bus_bits {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
proc lane_pins {lane} {
  set low [expr {16 * $lane}]
  return [concat [bus_bits pix_in_data $low [expr {$low + 15}]] \
    [bus_bits pix_out_data $low [expr {$low + 15}]]]
}
set south_plan [concat [lane_pins 0] [lane_pins 1] \
  {pix_in_valid pix_in_eol pix_in_eos pix_in_ready} \
  {pix_out_valid pix_out_eol pix_out_eos pix_out_ready} \
  [lane_pins 2] [lane_pins 3]]

# Sort the ports by edge
set die [$block getDieArea]
set sides [dict create south {} west {} north {} east {} none {}]
set bad_layers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set side none
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      }
      set position [expr {$side in {south north} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend bad_layers "[$bterm getName] on $layer"
      }
    }
  }
  dict lappend sides $side [list $position [$bterm getName]]
}
set south [lmap item [lsort -integer -index 0 [dict get $sides south]] {lindex $item 1}]
check pin_south [expr {$south eq $south_plan}] \
  "[llength $south] south pins in lane order, lane 0 at the west end, handshake between lanes 1 and 2"
set west [lmap item [dict get $sides west] {lindex $item 1}]
set others [lsort [lmap bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND} || [$bterm getName] in $south_plan} continue
  $bterm getName
}]]
check pin_west [expr {[lsort $west] eq $others}] "[llength $west] west pins, all the ports that are not pixel pins"
foreach side {north east none} {
  set names [lmap item [dict get $sides $side] {lindex $item 1}]
  check pin_edge [expr {[llength $names] == 0}] \
    "no pins [expr {$side eq "none" ? "off the edges" : "on the $side edge"}][expr {[llength $names] ? ": $names" : ""}]"
}
check pin_layer [expr {[llength $bad_layers] == 0}] "pins on Metal2 to Metal5[expr {[llength $bad_layers] ? ": $bad_layers" : ""}]"

# Find ports that meet anything but one buffer of their own
# The clock ports get theirs from the clock tree, later in the flow, and
# inputs that the design never reads drive nothing to buffer. Hold repair
# may turn an input's buffer into a delay cell, the scan enable's tree may
# start with an inverter, and antenna repair may hang a diode on the port's
# net, which drives nothing.
set unbuffered {}
set unread 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend cells [$iterm getInst]
    }
  }
  if {[llength $cells] == 0 && [$bterm getIoType] eq "INPUT"} {
    incr unread
    continue
  }
  set own [expr {[llength $cells] == 1 && [llength [$net getBTerms]] == 1
    && [regexp {^sg13g2_(buf|dlygate|inv)} [[[lindex $cells 0] getMaster] getName]]}]
  if {!$own} {
    lappend unbuffered [$bterm getName]
  }
}
check port_buffers [expr {[llength $unbuffered] == 0}] \
  "every port but the clocks and $unread unread inputs has a buffer of its own[expr {[llength $unbuffered] ? ": [llength $unbuffered] have none, such as [lrange $unbuffered 0 3]" : ""}]"

puts "check: routing layers"

# Hold the flow's layer range and the supply wires to Metal1 to TopMetal1
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
check routing_layers [expr {$min_routing_layer in $allowed && $max_routing_layer in $allowed}] \
  "the flow routes from $min_routing_layer to $max_routing_layer"
set top_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
      } elseif {[$box getTechVia] ne "NULL"} {
        set layer [[[$box getTechVia] getTopLayer] getName]
      } else {
        set layer [[[$box getBlockVia] getTopLayer] getName]
      }
      if {$layer ni $allowed} {
        dict set top_layers $layer 1
      }
    }
  }
}
check supply_layers [expr {[dict size $top_layers] == 0}] \
  "supply wires on Metal1 to TopMetal1[expr {[dict size $top_layers] ? ": also on [dict keys $top_layers]" : ""}]"

puts "check: scan chains"

# Find the next chain element behind a net, through buffers and inverters
# Returns a list of {kind object}, kind being flop, lockup or port.
proc chain_successors {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {$master eq $::lockup_latch && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Walk each chain from its scan input to its scan output
set lengths {}
set chained [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  set length 0
  set changes 0
  set unlatched 0
  set last ""
  set clock ""
  set problem ""
  set latched 0
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "chain breaks after $length flip-flops"
      break
    }
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      set problem "[llength $next] successors after $length flip-flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        set problem "ends on [$object getName]"
      }
      break
    }
    if {$kind eq "lockup"} {
      set latched 1
      set net [[$object findITerm Q] getNet]
      continue
    }
    set flop_clock [clock_root [$object findITerm CLK]]
    if {$clock ne "" && $flop_clock ne $clock} {
      incr changes
      if {!$latched} {
        incr unlatched
      }
    }
    set latched 0
    set clock $flop_clock
    if {[dict exists $chained [$object getName]]} {
      set problem "[$object getName] stands in two chains"
      break
    }
    dict set chained [$object getName] $chain
    incr length
    set last $object
    set net [[$object findITerm Q] getNet]
  }
  lappend lengths $length
  check scan_chain [expr {$problem eq ""}] "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flip-flops[expr {$problem ne "" ? ": $problem" : ""}]"
  check scan_lockup [expr {$changes <= 1 && $unlatched == 0}] \
    "chain $chain changes clock $changes times, $unlatched of them without a lockup latch"
  check scan_chain_end [expr {$last ne "" && ![is_sync_first_stage $last]}] \
    "chain $chain ends on [expr {$last eq "" ? "nothing" : [$last getName]}], no synchronizer's first stage"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
check scan_cover [expr {[dict size $chained] == $scan_flops}] \
  "[dict size $chained] of $scan_flops scan flip-flops are on a chain"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check scan_balance [expr {[llength $lengths] == 8 && $longest - $shortest <= 1}] \
  "$scan_chain_count chains of $shortest to $longest flip-flops, balanced within one"

# Follow the scan enable's buffer tree
# Hold repair in the shift mode may put a delay cell on a branch, which is
# a buffer of the tree like the others.
set nets [list [[$block findBTerm scan_en] getNet]]
set enables 0
set widest 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
      incr enables
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCE] ne "NULL"} {
    incr gates
  }
}
check scan_enable [expr {$enables == $gates && $widest <= 8}] \
  "scan_en reaches $enables of $gates scan enables through a tree of fanout $widest at most (limit 8)"

# Report the verdict
if {$failures} {
  puts "check: $failures checks failed, keys [join $failed_keys {, }]"
  exit 1
}
puts "check: all passed"
