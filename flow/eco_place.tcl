# ECO edits and placement on a routed database

source [file join [file dirname [info script]] route_procs.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] congestion_dump.tcl]
set results $::env(RESULTS_DIR)

# Read the routed start database
read_db $::env(ECO_START_DB)
add_shift_mode
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Note where every start cell stands
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
puts "eco: start database with [dict size $start_places] cells"

# Open a session of incremental global routing before the edits
global_route -start_incremental

# Apply the netlist edits, then sweep the logic they left
set ::eco_changed_nets [dict create]
source $::env(ECO_EDITS)
set removed [eco_sweep $eco_old_nets]
set removed_file [open $results/eco_removed.txt w]
foreach cell $removed {
  puts $removed_file [join $cell \t]
}
close $removed_file
puts "eco: [llength $eco_cells] cells added, [llength $removed] cells removed"

# Clear the fillers where the new cells go
# The fillers nearest each target are removed until they free twice the new
# cell's width, so that the placer finds a site beside the target. A target
# in a channel between banks frees none, and its cell takes the nearest site
# that the others freed, which kept its wires out of the channel.
set targets [eco_place_targets $eco_cells]
set fillers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend fillers $inst
  }
}
set fillers_removed 0
dict for {name target} $targets {
  lassign $target x y
  set needed [expr {2 * [[[eco_find_inst $name] getMaster] getWidth]}]
  set near {}
  foreach inst $fillers {
    if {[$inst isPlaced]} {
      lassign [$inst getLocation] filler_x filler_y
      set distance [expr {abs($filler_x - $x) + abs($filler_y - $y)}]
      if {$distance < 40 * $units} {
        lappend near [list $distance $inst]
      }
    }
  }
  set freed 0
  foreach entry [lsort -integer -index 0 $near] {
    if {$freed >= $needed} {
      break
    }
    set inst [lindex $entry 1]
    set freed [expr {$freed + [[$inst getMaster] getWidth]}]
    $inst setPlacementStatus UNPLACED
    incr fillers_removed
  }
}
foreach inst $fillers {
  if {![$inst isPlaced]} {
    odb::dbInst_destroy $inst
  }
}
puts "eco: $fillers_removed fillers removed"

# Place the new cells at their targets, every start cell locked
dict for {name target} $targets {
  set inst [eco_find_inst $name]
  $inst setLocation {*}$target
  $inst setPlacementStatus PLACED
}
set unlocked {}
foreach inst [$block getInsts] {
  if {[dict exists $targets [$inst getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement

# Count start cells that moved, which must be none
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]
      && [dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    puts "eco: start cell $name moved"
    incr moved
  }
}
puts "eco: $moved start cells moved"
if {$moved} {
  error "eco: start cells moved"
}

# Report how far each new cell lies from its target
set placed_file [open $results/eco_placed.txt w]
dict for {name target} $targets {
  set inst [eco_find_inst $name]
  lassign [$inst getLocation] x y
  lassign $target target_x target_y
  set distance [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($units)}]
  puts $placed_file [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" $name [[$inst getMaster] getName] \
    [expr {$x / double($units)}] [expr {$y / double($units)}] \
    [expr {$target_x / double($units)}] [expr {$target_y / double($units)}] $distance]
}
close $placed_file

# Route every net whose pins changed again
# With ECO_DROP_WIRES set, their wires are dropped first; otherwise the
# router goes on from the wire they have.
set rerouted [lsort [dict keys $::eco_changed_nets]]
if {[info exists ::env(ECO_DROP_WIRES)] && $::env(ECO_DROP_WIRES)} {
  foreach name $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set rerouted_file [open $results/eco_nets.txt w]
puts $rerouted_file [join $rerouted \n]
close $rerouted_file
puts "eco: [llength $rerouted] nets to route again"
global_route -end_incremental
puts "eco: global route, overflow [gcell_overflow] tracks"

# Time the edit on the global routes
estimate_parasitics -global_routing
report_corner_timing eco_place global_routes
report_cell_area eco_place
write_db $results/eco_place.odb
