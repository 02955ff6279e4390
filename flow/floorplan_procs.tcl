# Floorplan procedures

# Find the banks of one master by the bank index in their names
# The index follows the word bank, or else it is the last index in the name.
proc find_banks {master} {
  set banks [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [$inst getName]
    if {![regexp {bank\\?\[([0-9]+)\\?\]} $name -> index]
        && ![regexp {\[([0-9]+)\\?\][^\[]*$} $name -> index]} {
      error "no bank index in $name"
    }
    if {[dict exists $banks $index]} {
      error "two $master banks with index $index"
    }
    dict set banks $index $inst
  }
  return $banks
}

# Count the TopMetal1 tracks in a box that no supply strap blocks
# A track is blocked where a strap lies closer than the layer's spacing to
# a wire of the least width on it. The box is in um.
proc free_top_tracks {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set layer [[$block getTech] findLayer TopMetal1]
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {[$box yMax] <= $y1 * $units || [$box yMin] >= $y2 * $units} {
          continue
        }
        lappend blocked [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
      }
    }
  }
  set grid [$block findTrackGrid $layer]
  set free 0
  set total 0
  foreach x [$grid getGridX] {
    if {$x < $x1 * $units || $x > $x2 * $units} {
      continue
    }
    incr total
    set clear 1
    foreach span $blocked {
      if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    incr free $clear
  }
  return [list $free $total]
}
