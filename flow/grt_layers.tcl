# Global routing layers

# Merge the rows into boxes of equal width, in um
proc row_areas {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
  }
  set areas {}
  dict for {span heights} $spans {
    lassign $span x1 x2
    set start ""
    foreach pair [lsort -integer -index 0 $heights] {
      lassign $pair y1 y2
      if {$start ne "" && $y1 <= $end} {
        set end $y2
        continue
      }
      if {$start ne ""} {
        lappend areas [lmap value [list $x1 $start $x2 $end] {expr {double($value) / $units}}]
      }
      set start $y1
      set end $y2
    }
    lappend areas [lmap value [list $x1 $start $x2 $end] {expr {double($value) / $units}}]
  }
  return $areas
}

# Route signals from Metal2 to TopMetal1
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer

# Keep tracks for pin access over the rows alone
# Over the rows the router leaves 65% of Metal2 and half of Metal3 for the
# cells' pin access and detours. The gaps, the bank halos and the cut gap
# mouths hold no cell, and the same cut there left the crossing 29 of the
# gap's 83 Metal2 tracks and overflowed at the mouths. A region adjustment
# only cuts further, so the layers start whole and each row area is cut.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.0
foreach area [row_areas] {
  set_global_routing_region_adjustment $area -layer Metal2 -adjustment 0.65
  set_global_routing_region_adjustment $area -layer Metal3 -adjustment 0.5
}

# Keep a little of Metal4 and Metal5 everywhere, and all of TopMetal1
# A gcell holds only two TopMetal1 tracks and any cut takes a whole one,
# which took 42% of the layer where 15% was asked.
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.0
