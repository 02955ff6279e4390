# Netlists for integration

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $::env(VIEWS_DB)

# Find the cells that have supply pins alone
# Fill and decap cells hold no devices that the chip's netlist needs, so
# their instances are left out of both netlists.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical_only} {
    incr left_out
  }
}
puts "netlist: $left_out instances of [join $physical_only {, }] left out"

# Write the plain and the power-aware netlist
write_verilog -remove_cells $physical_only $::env(VIEW_FILE)
write_verilog -include_pwr_gnd -remove_cells $physical_only $::env(VIEW_PG_FILE)
