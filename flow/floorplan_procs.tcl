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

# Take the rows out of a box, keeping the pieces on either side
# Pieces narrower than min_width um are dropped. The box is in um.
proc cut_rows_in_box {x1 y1 x2 y2 {min_width 10}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}] x1 y1 x2 y2
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set count [$row getSiteCount]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set west_count [expr {max(0, ($x1 - $origin_x) / $step)}]
    set east_start [expr {max(0, ($x2 - $origin_x + $step - 1) / $step)}]
    set east_count [expr {$count - $east_start}]
    odb::dbRow_destroy $row
    incr cut
    if {$west_count * $step >= $min_width * $units} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient $direction \
        $west_count $step
    }
    if {$east_count * $step >= $min_width * $units} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east_start * $step}] \
        $origin_y $orient $direction $east_count $step
    }
  }
  return $cut
}
