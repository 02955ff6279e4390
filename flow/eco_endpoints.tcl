# Slack at the registers an ECO changes

source [file join [file dirname [info script]] route_procs.tcl]
set results $::env(RESULTS_DIR)
set label $::env(ECO_LABEL)

# Read the layout and time its extracted wires
read_db $::env(ECO_DB)
add_shift_mode
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC_FILE)

# Find the data pins of the changed registers
set endpoints {}
foreach pattern $::env(ECO_REGISTERS) {
  foreach cell [get_cells -quiet $pattern] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[regexp {/(D|GATE)$} [get_full_name $pin]]} {
        lappend endpoints $pin
      }
    }
  }
}
if {[llength $endpoints] == 0} {
  error "no data pin of the changed registers"
}

# Report the worst setup and hold among them in each scene
set summary [open $results/eco_endpoints_$label.rpt w]
puts $summary [format "%-8s %-10s %6s %12s %11s" layout scene pins "setup worst" "hold worst"]
foreach scene {slow fast shift_slow shift_fast} {
  set figures {}
  foreach side {max min} {
    set report $results/eco_endpoints_${label}_${scene}_$side.rpt
    report_checks -path_delay $side -to $endpoints -scenes $scene -group_path_count 1 \
      -endpoint_path_count 1 -digits 3 > $report
    set file [open $report]
    set text [read $file]
    close $file
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
      error "no slack in $report"
    }
    lappend figures $slack
  }
  set line [format "%-8s %-10s %6d %12.3f %11.3f" $label $scene [llength $endpoints] {*}$figures]
  puts $summary $line
  puts "endpoints: $line"
}
close $summary
