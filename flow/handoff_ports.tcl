# Port slacks for the view check

# Write the worst setup and hold slack of the paths from each input and to
# each output, in ns, with a dash where no path is timed
proc write_port_slacks {file_name} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  set slacks [open $file_name a]
  set ports [concat [lmap port [all_inputs] {list $port -from input}] [lmap port [all_outputs] {list $port -to output}]]
  foreach entry $ports {
    lassign $entry port option direction
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set figures {}
    foreach side {max min} {
      set worst {}
      foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq {} || $slack < $worst} {
          set worst $slack
        }
      }
      lappend figures [expr {$worst eq {} ? "-" : [format %.4f $worst]}]
    }
    puts $slacks "port $name $direction [join $figures { }]"
  }
  close $slacks
  puts "ports: [llength $ports] ports written to $file_name"
}
