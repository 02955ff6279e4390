# Spare cells

# Sourced after detailed placement. Groups of spare gates and flip-flops are
# spread over the core in proportion to the placed logic, each cell on a
# free site found by query of the rows. Every input is tied low through tie
# cells of the group's own, the outputs stay open, and the flip-flops have
# no scan input, so no chain takes them.

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Group content and count, derived in the floorplan document
set spare_mix {
  sg13g2_nand2_1 2  sg13g2_nor2_1 2  sg13g2_inv_2 2  sg13g2_a21oi_1 1  sg13g2_o21ai_1 1
  sg13g2_and2_1 1  sg13g2_xnor2_1 1  sg13g2_mux2_1 1  sg13g2_buf_2 1  sg13g2_dfrbpq_1 2
}
set spare_groups 80
set spare_tie sg13g2_tielo
set tie_fanout 8
set tile_columns 12
set tile_rows 8

# Count the placed logic in each tile
set core [$block getCoreArea]
set tile_width [expr {double([$core dx]) / $tile_columns}]
set tile_height [expr {double([$core dy]) / $tile_rows}]
set logic [dict create]
set logic_places [dict create]
set logic_total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {int(([$box xCenter] - [$core xMin]) / $tile_width)}]
  set row [expr {int(([$box yCenter] - [$core yMin]) / $tile_height)}]
  dict incr logic "$column $row"
  dict lappend logic_places "$column $row" [list [$box xCenter] [$box yCenter]]
  incr logic_total
}

# Share the groups out by largest remainder
set shares {}
set given 0
dict for {tile count} $logic {
  set exact [expr {double($spare_groups) * $count / $logic_total}]
  set whole [expr {int($exact)}]
  incr given $whole
  lappend shares [list $tile $whole [expr {$exact - $whole}]]
}
set shares [lsort -real -decreasing -index 2 $shares]
set tile_groups [dict create]
set index 0
foreach share $shares {
  lassign $share tile whole remainder
  dict set tile_groups $tile [expr {$whole + ($index < $spare_groups - $given ? 1 : 0)}]
  incr index
}

# Index the occupied stretch of every row
set segments [dict create]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  dict lappend segments [$row_box yMin] [list [$row_box xMin] [$row_box xMax] [[$row getSite] getWidth] \
    [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set first_row_y [tcl::mathfunc::min {*}[dict keys $segments]]
set row_count [expr {([tcl::mathfunc::max {*}[dict keys $segments]] - $first_row_y) / $row_height + 1}]
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set row_y [expr {$first_row_y + (([$box yMin] - $first_row_y) / $row_height) * $row_height}]
  for {} {$row_y < [$box yMax]} {incr row_y $row_height} {
    dict lappend taken $row_y [list [$box xMin] [$box xMax]]
  }
}
dict for {row_y spans} $taken {
  dict set taken $row_y [lsort -integer -index 0 $spans]
}

# Find the free site nearest a point for a cell of the given width
# Rows are searched outwards from the point's row, until a row lies farther
# off than the best site found.
proc free_site {x y width} {
  upvar segments segments taken taken first_row_y first_row_y row_height row_height row_count row_count
  set best {}
  set best_distance inf
  set middle [expr {($y - $first_row_y) / $row_height}]
  for {set step 0} {$step < 2 * $row_count} {incr step} {
    set index [expr {$middle + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
    set row_y [expr {$first_row_y + $index * $row_height}]
    set dy [expr {abs($row_y - $y)}]
    if {($step / 2) * $row_height > $best_distance} {
      break
    }
    if {$dy >= $best_distance || ![dict exists $segments $row_y]} {
      continue
    }
    set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
    foreach segment [dict get $segments $row_y] {
      lassign $segment row_left row_right site_width orient
      set free_left $row_left
      foreach span [concat $spans [list [list $row_right $row_right]]] {
        lassign $span span_left span_right
        if {$span_right <= $row_left} {
          continue
        }
        set span_left [expr {min($span_left, $row_right)}]
        set left [expr {$row_left + (($free_left - $row_left + $site_width - 1) / $site_width) * $site_width}]
        if {$span_left - $left >= $width} {
          set candidate [expr {min(max($x - $width / 2, $left), $span_left - $width)}]
          set candidate [expr {$row_left + (($candidate - $row_left) / $site_width) * $site_width}]
          if {$candidate < $left} {
            incr candidate $site_width
          }
          if {$candidate + $width <= $span_left} {
            set distance [expr {abs($candidate + $width / 2 - $x) + $dy}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best [list $candidate $row_y $orient]
            }
          }
        }
        set free_left [expr {max($free_left, $span_right)}]
        if {$span_left >= $row_right} {
          break
        }
      }
    }
  }
  return $best
}

# Place one cell at the free site nearest its group's point
proc place_spare {name master_name x y} {
  upvar block block db db segments segments taken taken first_row_y first_row_y row_height row_height \
    row_count row_count
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare: no cell $master_name"
  }
  set site [free_site $x $y [$master getWidth]]
  if {$site eq ""} {
    error "spare: no free site for $name"
  }
  lassign $site site_x site_y orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  set spans [expr {[dict exists $taken $site_y] ? [dict get $taken $site_y] : {}}]
  lappend spans [list $site_x [expr {$site_x + [$master getWidth]}]]
  dict set taken $site_y [lsort -integer -index 0 $spans]
  return $inst
}

# Tie each input of a cell to the group's tie nets, a new tie cell every eight
proc tie_inputs {inst group x y} {
  upvar block block db db segments segments taken taken first_row_y first_row_y row_height row_height \
    row_count row_count spare_tie spare_tie tie_fanout tie_fanout \
    tie_state tie_state spare_names spare_names
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [dict get $tie_state $group] net loads ties
    if {$net eq "" || $loads == $tie_fanout} {
      set tie_name [format "spare_%02d_tie_%d" $group $ties]
      set tie [place_spare $tie_name $spare_tie $x $y]
      lappend spare_names $tie_name
      set net [odb::dbNet_create $block [format "spare_%02d_low_%d" $group $ties]]
      [$tie findITerm L_LO] connect $net
      set loads 0
      incr ties
    }
    $iterm connect $net
    incr loads
    dict set tie_state $group [list $net $loads $ties]
  }
}

# Make the groups, each at the mean place of a share of its tile's logic
# A tile with several groups is cut into as many slices of equal logic from
# west to east.
set group 0
set spare_names {}
set tie_state [dict create]
set spare_count [dict create]
foreach tile [lsort [dict keys $tile_groups]] {
  set count [dict get $tile_groups $tile]
  set places [lsort -integer -index 0 [dict get $logic_places $tile]]
  set slice [expr {double([llength $places]) / max($count, 1)}]
  for {set member 0} {$member < $count} {incr member} {
    set members [lrange $places [expr {int($member * $slice)}] [expr {int(($member + 1) * $slice) - 1}]]
    set x [expr {int([tcl::mathop::+ {*}[lmap place $members {lindex $place 0}]] / double([llength $members]))}]
    set y [expr {int([tcl::mathop::+ {*}[lmap place $members {lindex $place 1}]] / double([llength $members]))}]
    dict set tie_state $group [list "" 0 0]
    foreach {master_name copies} $spare_mix {
      for {set copy 0} {$copy < $copies} {incr copy} {
        set short [string map {sg13g2_ ""} $master_name]
        set name [format "spare_%02d_%s_%d" $group $short $copy]
        set inst [place_spare $name $master_name $x $y]
        tie_inputs $inst $group $x $y
        lappend spare_names $name
        dict incr spare_count $master_name
      }
    }
    incr group
  }
}

# Keep them from repair and removal, and join them to the supplies
global_connect
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
set spare_total 0
dict for {master_name count} $spare_count {
  incr spare_total $count
}
puts [format "spare: %d groups, %d cells and %d tie cells in %d tiles of %.0f x %.0f um" $group $spare_total \
  [expr {[llength $spare_names] - $spare_total}] [dict size $tile_groups] \
  [expr {$tile_width / $units}] [expr {$tile_height / $units}]]
dict for {master_name count} $spare_count {
  puts "spare: $count $master_name"
}

# List them with their places for the ECO scripts
set listing [open $::env(RESULTS_DIR)/spare_cells.txt w]
puts $listing "# cell master x_um y_um"
foreach name $spare_names {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $listing [format "%s %s %.2f %.2f" $name [[$inst getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
close $listing
