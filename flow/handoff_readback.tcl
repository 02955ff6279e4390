# Read back the timing views

source [file join [file dirname [info script]] settings.tcl]

# List every pin of the block's cell in each library
set listing [open $::env(VIEW_FILE) w]
foreach file $::env(VIEW_LIBERTY_FILES) {
  set known [lmap library [get_libs -quiet *] {get_name $library}]
  read_liberty $file
  set found {}
  foreach library [get_libs *] {
    if {[get_name $library] ni $known} {
      lappend found [get_name $library]
    }
  }
  if {[llength $found] != 1} {
    error "$file gave [llength $found] new libraries: $found"
  }
  set library [lindex $found 0]
  set pins [get_lib_pins -of_objects [get_lib_cells $library/$design_name]]
  foreach pin $pins {
    puts $listing "$library [get_name $pin] [get_property $pin direction] [get_property $pin is_clock]"
  }
  puts "readback: $file has [llength $pins] pins on cell $design_name of $library"
}
close $listing
