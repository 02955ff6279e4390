# Clock skew check

source [file join [file dirname [info script]] libraries.tcl]
set database $::env(SKEW_DB)
set limit $::env(SKEW_LIMIT)
set failures 0

# Print a verdict and count the misses
proc verdict {passed key text} {
  global failures
  if {$passed} {
    puts "pass: $key $text"
  } else {
    puts "FAIL: $key $text"
    incr failures
  }
}

# Read the tree at the slow corner
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match *cts* [file tail $database]]} {
  estimate_parasitics -placement
  set parasitics placement
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
  set parasitics extracted
}

# Measure the tree itself, without derates or uncertainty
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
puts "skew: $database at the slow corner, $parasitics, limit $limit ns"

# Give the latest clock arrival at a pin, in ns
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "skew: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# Split each clock's sinks into flip-flops and banks
# The banks' self-test clock is tied off, so it is left out.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach clock {core_clk fabric_clk} {
  set flops {}
  set banks {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      if {![string match *BIST* [get_property $pin name]]} {
        lappend banks $pin
      }
    } else {
      lappend flops $pin
    }
  }
  if {[llength $flops] == 0} {
    verdict 0 ${clock}_sinks "no flip-flop clocked"
    continue
  }

  # Measure the spread of the flip-flops' arrivals
  set arrivals [lmap pin $flops {clock_arrival $pin}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set spread [expr {$latest - $earliest}]
  puts [format "skew: %s %d flip-flops, latency %.3f to %.3f ns, mean %.3f, spread %.3f ns" \
    $clock [llength $flops] $earliest $latest $mean $spread]
  verdict [expr {$spread <= $limit}] ${clock}_skew [format "%.3f ns against %.3f" $spread $limit]

  # Compare each bank with the flip-flops that capture its read data
  foreach pin $banks {
    set bank [get_cells -of_objects $pin]
    set bank_arrival [clock_arrival $pin]
    set outputs [get_pins -of_objects $bank -filter "direction==output"]
    set captures {}
    foreach end [get_fanout -from $outputs -endpoints_only] {
      set cell [get_cells -of_objects $end]
      foreach clock_pin [get_pins -of_objects $cell -filter "is_clock==1"] {
        lappend captures [clock_arrival $clock_pin]
      }
    }
    if {[llength $captures] == 0} {
      verdict 0 bank_captures "[get_full_name $bank] feeds no clocked register"
      continue
    }
    set capture_mean [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
    set offset [expr {$bank_arrival - $capture_mean}]
    puts [format "bank: %s clock %.3f ns, %d capture registers at %.3f ns on average, offset %+.3f ns" \
      [get_full_name $bank] $bank_arrival [llength $captures] $capture_mean $offset]
    # A bank with a designed offset (flow/settings.tcl) must have it within
    # its tolerance; any other must stand within the skew limit of its
    # capture registers
    set expected ""
    foreach {pattern designed} $bank_clock_offsets {
      if {$expected eq "" && [string match $pattern [get_full_name $bank]]} {
        set expected $designed
      }
    }
    if {$expected eq ""} {
      verdict [expr {abs($offset) <= $limit}] bank_balance [format "%s %+.3f ns against 0 +/- %.3f" \
        [get_full_name $bank] $offset $limit]
    } else {
      verdict [expr {abs($offset - $expected) <= $bank_clock_tolerance}] bank_balance \
        [format "%s %+.3f ns against the designed %+.3f +/- %.3f" [get_full_name $bank] $offset $expected \
        $bank_clock_tolerance]
    }
  }
}

# Follow the core clock from its port to the tree's first branch
# The trunk must end nearer the middle of the sinks than the port.
set net [$block findNet core_clk]
set port [$block findBTerm core_clk]
lassign [$port getFirstPinLocation] ok port_x port_y
set hops 0
while {$hops < 50} {
  # Antenna repair may hang a diode on a trunk net, which is no branch
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal]
    && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    break
  }
  set iterm [lindex $loads 0]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  puts [format "trunk: %s at %.1f %.1f um" [$inst getName] [expr {$x / $units}] [expr {$y / $units}]]
  set output [lsearch -inline -all -not -exact [lmap term [$inst getITerms] \
    {expr {[$term isOutputSignal] ? $term : [continue]}}] {}]
  if {[llength $output] != 1 || [[lindex $output 0] getNet] eq "NULL"} {
    break
  }
  set net [[lindex $output 0] getNet]
  incr hops
}
set branch_x [expr {$hops > 0 ? $x : $port_x}]
set branch_y [expr {$hops > 0 ? $y : $port_y}]
set sink_x 0.0
set sink_y 0.0
set sinks [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock==1"]
foreach pin $sinks {
  if {[string match *BIST* [get_property $pin name]]} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$inst getLocation] x y
  set sink_x [expr {$sink_x + $x}]
  set sink_y [expr {$sink_y + $y}]
}
set sink_count [llength [lsearch -all -not [lmap pin $sinks {get_property $pin name}] *BIST*]]
set sink_x [expr {$sink_x / $sink_count}]
set sink_y [expr {$sink_y / $sink_count}]
set to_middle [expr {hypot($branch_x - $sink_x, $branch_y - $sink_y) / $units}]
set to_port [expr {hypot($branch_x - $port_x, $branch_y - $port_y) / $units}]
puts [format "trunk: port at %.1f %.1f, first branch at %.1f %.1f, middle of the sinks at %.1f %.1f um" \
  [expr {$port_x / $units}] [expr {$port_y / $units}] [expr {$branch_x / $units}] [expr {$branch_y / $units}] \
  [expr {$sink_x / $units}] [expr {$sink_y / $units}]]
verdict [expr {$to_middle < $to_port}] core_trunk [format "first branch %.0f um from the middle of the sinks, %.0f um from the port" \
  $to_middle $to_port]

# Count the loads of every clock net against the kit's fanout limit of 8
set clock_nets 0
set widest 0
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  set widest [expr {max($widest, $loads)}]
  if {$loads > 8} {
    lappend over [$net getName]
  }
}
puts "skew: $clock_nets clock nets, the widest drives $widest loads"
verdict [expr {$clock_nets > 0 && [llength $over] == 0}] clock_fanout \
  "[llength $over] of $clock_nets clock nets over 8 loads [lrange $over 0 4]"

if {$failures > 0} {
  puts "skew: $failures checks failed"
  exit 1
}
puts "skew: every check passed"
