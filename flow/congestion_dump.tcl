# Routing usage by gcell

# Write the global router's capacity and usage of each gcell and routing
# layer, with the banks' outlines. Usage counts blocked tracks too.
proc write_gcell_usage {file_name} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  set layers {}
  foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2
        && [$layer getName] ne "TopMetal2"} {
      lappend layers $layer
    }
  }

  set out [open $file_name w]
  puts $out "# gcell usage, written by flow/congestion_dump.tcl"
  puts $out "die [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"
  puts $out "layers [lmap layer $layers {$layer getName}]"
  puts $out "x [lmap x $xs {expr {$x / double($units)}}]"
  puts $out "y [lmap y $ys {expr {$y / double($units)}}]"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      puts $out "block [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]\
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
    }
  }
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set figures {}
      foreach layer $layers {
        lappend figures [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]
      }
      puts $out "$i $j $figures"
    }
  }
  close $out
}
