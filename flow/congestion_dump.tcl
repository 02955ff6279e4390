# Routing usage by gcell

# List the global router's routing layers, Metal2 to TopMetal1
proc gcell_layers {} {
  set layers {}
  foreach layer [[[ord::get_db_block] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2
        && [$layer getName] ne "TopMetal2"} {
      lappend layers $layer
    }
  }
  return $layers
}

# Sum the tracks by which gcells exceed their capacity, over all layers
proc gcell_overflow {} {
  set grid [[ord::get_db_block] getGCellGrid]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set overflow 0
  foreach layer [gcell_layers] {
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $rows} {incr j} {
        set excess [expr {[$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j]}]
        if {$excess > 0} {
          set overflow [expr {$overflow + $excess}]
        }
      }
    }
  }
  return [expr {round($overflow)}]
}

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
  set layers [gcell_layers]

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
