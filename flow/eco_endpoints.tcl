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

# Find the nets whose pins the ECO changed, where the layout has them
# A metal-only ECO lists them in eco_nets.txt. Paths through them reach
# other registers than the changed ones.
set changed_nets {}
if {[info exists ::env(ECO_NETS_FILE)] && [file exists $::env(ECO_NETS_FILE)]} {
  set nets_file [open $::env(ECO_NETS_FILE)]
  foreach line [split [read $nets_file] \n] {
    set name [lindex [regexp -all -inline {\S+} $line] 1]
    if {$name ne ""} {
      set changed_nets [concat $changed_nets [get_nets -quiet $name]]
    }
  }
  close $nets_file
}

# Report the worst setup and hold in each scene, at the changed registers and through the changed nets
set summary [open $results/eco_endpoints_$label.rpt w]
puts $summary [format "%-8s %-10s %-8s %6s %12s %11s" layout scene "paths" count "setup worst" "hold worst"]
set cases [list to $endpoints]
if {[llength $changed_nets] > 0} {
  lappend cases through $changed_nets
}
foreach {kind objects} $cases {
  foreach scene {slow fast shift_slow shift_fast} {
    set figures {}
    foreach side {max min} {
      set report $results/eco_endpoints_${label}_${kind}_${scene}_$side.rpt
      report_checks -path_delay $side -$kind $objects -scenes $scene -group_path_count 1 \
        -endpoint_path_count 1 -digits 3 > $report
      set file [open $report]
      set text [read $file]
      close $file
      # Take the worst over the path groups, since a max_delay bound and the
      # clock each make a group of their own
      set slacks [lmap {match slack} [regexp -all -inline {(-?[0-9.]+)\s+slack} $text] {set slack}]
      if {[llength $slacks] == 0} {
        error "no slack in $report"
      }
      lappend figures [tcl::mathfunc::min {*}$slacks]
    }
    set line [format "%-8s %-10s %-8s %6d %12.3f %11.3f" $label $scene $kind [llength $objects] {*}$figures]
    puts $summary $line
    puts "endpoints: $line"
  }
}
close $summary
