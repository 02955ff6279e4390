# Clock gates with late enables
#
# A clock gate sits high in its tree, so its clock arrives long before the
# registers' mean arrival, from which the port budgets count. An enable that
# comes from an input port then has about 2 ns less than a register fed by
# the same port: at 7.5 ns the estimator's unit gate, enabled from
# ifm_valid, missed by up to 0.11 ns after the tree with sizing spent, and
# the timing ECO's sizing and remapping left it at -0.04 ns. A gate whose
# enable still misses the margin after the repairs gets delay buffers on its
# clock input, until it meets the margin or the added delay reaches the
# bound; one buffer adds 0.12 to 0.16 ns there whatever its size. That moves
# the gate's subtree's arrivals later by as much, which the flip-flops' skew
# pays, and the repairs after the tree then see the moved arrivals.

# Add delay at the clock inputs of gates whose enable setup slack at the
# slow corner is under the margin, until the delay added reaches max_delay
proc delay_late_gates {margin max_delay} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set report {}
  foreach cell [get_cells -quiet -filter "ref_name=~sg13g2_*lgcp*" *] {
    set name [get_full_name $cell]
    set enable [get_pins $name/GATE]
    set ends [find_timing_paths -path_delay max -scenes slow -to $enable -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    if {$slack >= $margin} {
      continue
    }
    set clock_pin [get_pins $name/CLK]
    set start [get_property $clock_pin arrival_max_rise]
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set safe [regsub -all {[^A-Za-z0-9]+} $name _]
    set first $slack
    set count 0
    set added 0.0
    while {$slack < $margin && $added < $max_delay && $count < 4} {
      incr count
      insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
        -location [list [expr {$x / $units}] [expr {$y / $units}]] \
        -buffer_name gate_delay_${safe}_$count -net_name gate_delay_${safe}_$count
      set net [[$block findITerm $name/CLK] getNet]
      $net setSigType CLOCK
      estimate_parasitics -placement
      set added [expr {[get_property $clock_pin arrival_max_rise] - $start}]
      set slack [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $enable \
        -group_path_count 1 -endpoint_path_count 1] 0] slack]
    }
    lappend report [format "gate_skew: %s enable slack %.3f ns, %d delay buffers, clock %.3f ns later, slack %.3f ns" \
      $name $first $count $added $slack]
  }
  foreach cell [get_cells -quiet gate_delay_*] {
    set_dont_touch $cell
  }
  if {[llength $report] == 0} {
    lappend report "gate_skew: every clock gate's enable meets the margin of $margin ns"
  }
  puts [join $report \n]
}
