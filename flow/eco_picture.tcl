# Picture of an ECO's new cells

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set_thread_count $thread_count

# Read the finished ECO layout
source [file join [file dirname [info script]] views.tcl]
read_def $results/final.def
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Frame the new cells, or the spares that a metal-only ECO used, with a margin
set patterns [expr {[info exists ::env(ECO_CELLS)] ? $::env(ECO_CELLS) : "$::env(ECO_PREFIX)*"}]
set boxes {}
set names {}
foreach inst [$block getInsts] {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend names [$inst getName]
    }
  }
}
if {[llength $boxes] == 0} {
  error "no cell named $patterns"
}
set margin [expr {20 * $units}]
set x0 [expr {([::tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin) / double($units)}]
set y0 [expr {([::tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin) / double($units)}]
set x1 [expr {([::tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin) / double($units)}]
set y1 [expr {([::tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin) / double($units)}]
puts "picture: [llength $boxes] cells in $x0 $y0 $x1 $y1 um"

# Draw the cells with the new ones highlighted, and no wires
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
foreach name $names {
  select -type Inst -name $name -highlight 0
}
save_image -area [list $x0 $y0 $x1 $y1] -width 1200 $results/eco_cells.png
