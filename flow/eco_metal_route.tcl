# Metal-only ECO routing

source [file join [file dirname [info script]] route_procs.tcl]
set results $::env(RESULTS_DIR)
set top_layer $::env(ECO_TOP_LAYER)

# Read the edited database and its changed nets
read_db $results/eco_edit.odb
add_shift_mode
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

set kinds [dict create]
set gained [dict create]
set anchors [dict create]
set change_file [open $results/eco_nets.txt]
while {[gets $change_file line] >= 0} {
  lassign [regexp -all -inline {\S+} $line] kind name pins anchor
  dict set kinds $name $kind
  dict set gained $name [split $pins ,]
  dict set anchors $name $anchor
}
close $change_file

proc shape_level {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    set layer [expr {$via ne "NULL" ? [$via getTopLayer] : [[$shape getVia] getTopLayer]}]
  } else {
    set layer [$shape getTechLayer]
  }
  return [$layer getRoutingLevel]
}

# Copy a wire's shapes into special wires of its net
# The router then takes them as fixed metal of that net.
proc copy_to_special {net wire} {
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set point [$shape getViaXY]
      if {$via ne "NULL"} {
        odb::dbSBox_create $swire $via {*}$point NONE
      } else {
        odb::dbSBox_create $swire [$shape getVia] {*}$point NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
}

# Clear the wires of the nets routed afresh
# Their old wires must lie at or below the top layer, since removing them
# would otherwise change a held layer.
dict for {name kind} $kinds {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  set wire [$net getWire]
  if {$kind eq "branch" || $wire eq "NULL"} {
    continue
  }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[shape_level $shape] > $top_level} {
      error "eco: net $name loses a pin but has wire above $top_layer"
    }
  }
  odb::dbWire_destroy $wire
}

# Hold every other net as fixed metal
# Its wire is set aside whole and put back after routing, so that its
# shapes come back exactly.
set held {}
set start [clock milliseconds]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $kinds [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    copy_to_special $net $wire
    $wire detach
  }
  $net setSpecial
  lappend held [list $net $wire]
}
puts "eco: [llength $held] nets held as fixed metal in [expr {[clock milliseconds] - $start}] ms"

# Route each branch from its new pins to the nearest old pin, or to the one that the ECO names
# The net's old wire stays as fixed metal of the net, and its other pins
# leave it for the route, so the router draws only the branch.
set branches {}
set branch_reach [dict create]
dict for {name kind} $kinds {
  if {$kind ne "branch"} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    copy_to_special $net $wire
    $wire detach
  }
  set new_pins {}
  set old_pins {}
  foreach iterm [$net getITerms] {
    set path "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$path in [dict get $gained $name]} {
      lappend new_pins $iterm
    } else {
      lappend old_pins $iterm
    }
  }
  set box [[lindex $new_pins 0] getBBox]
  set anchor {}
  set anchor_distance inf
  foreach iterm $old_pins {
    set pin_box [$iterm getBBox]
    set distance [expr {abs([$pin_box xCenter] - [$box xCenter]) + abs([$pin_box yCenter] - [$box yCenter])}]
    set path "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict get $anchors $name] ne ""} {
      if {[string map {\\ {}} $path] eq [string map {\\ {}} [dict get $anchors $name]]} {
        set anchor $iterm
        set anchor_distance $distance
      }
    } elseif {$distance < $anchor_distance} {
      set anchor $iterm
      set anchor_distance $distance
    }
  }
  if {$anchor eq ""} {
    error "eco: no anchor pin [dict get $anchors $name] on $name"
  }
  set parked {}
  foreach iterm $old_pins {
    if {$iterm ne $anchor} {
      $iterm disconnect
      lappend parked $iterm
    }
  }
  set reach [expr {$anchor_distance / double([$block getDbUnitsPerMicron])}]
  dict set branch_reach $name $reach
  puts "eco: branch of $name to [[$anchor getInst] getName]/[[$anchor getMTerm] getName], [format %.1f $reach] um"
  lappend branches [list $net $wire $parked]
}

# Space the long new wires
# The nearest spares can lie some hundred microns from the logic, and a weak
# driver then sees mostly the coupling to its neighbours, which double
# spacing halves. A branch net takes the rule only for a long branch, since
# short branches with it left loops where they met the held wire. Tie nets
# stay short and keep the default rule.
create_ndr -name eco_spaced -spacing *2
dict for {name kind} $kinds {
  if {[string match spare_*_low_* $name]} {
    continue
  }
  if {$kind ne "branch" || [dict get $branch_reach $name] > 100.0} {
    assign_ndr -ndr eco_spaced -net $name
  }
}


# Route the changed nets at or below the top layer
set_routing_layers -signal Metal2-$top_layer
global_route -allow_congestion
set drc_report [file join [file normalize $results] eco_route_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1 -no_timing -skip_antennas \
  -bottom_routing_layer Metal1 -top_routing_layer $top_layer

# Accept only the route's marks between a branch net's held wire and its own parked pins
# Those touch in the finished layout by design. The whole layout is checked
# again below, after the held nets are back.
set scratch_marks 0
set report [open $drc_report]
foreach line [split [read $report] \n] {
  if {[regexp {srcs:\s*(.*)} $line -> sources]} {
    incr scratch_marks
    foreach source [regexp -all -inline {\S+} $sources] {
      regexp {^(net|iterm):(.*)$} $source -> type name
      if {$type eq "net" && ![dict exists $kinds $name]} {
        error "eco: the route left a mark on the held net $name"
      }
      if {$type eq "net" && [dict get $kinds $name] ne "branch"} {
        error "eco: the route left a mark on the routed net $name"
      }
    }
  }
}
close $report
puts "eco: $scratch_marks route marks, each between a branch net's held wire and its parked pins"

# Join each branch to its net's old wire, and give back the parked pins
# A wire can only take in another that is attached to a net, so the old
# wire is hung on a scratch net while the branch takes it in.
foreach branch $branches {
  lassign $branch net old_wire parked
  set new_wire [$net getWire]
  $net destroySWires
  if {$new_wire eq "NULL"} {
    error "eco: no branch was routed for [$net getName]"
  }
  if {$old_wire ne "NULL"} {
    set scratch [odb::dbNet_create $block eco_scratch_net]
    $old_wire attach $scratch
    $new_wire append [$scratch getWire]
    odb::dbNet_destroy $scratch
  }
  foreach iterm $parked {
    $iterm connect $net
  }
}

# Put back the held nets
foreach entry $held {
  lassign $entry net wire
  $net destroySWires
  $net clearSpecial
  if {$wire ne "NULL"} {
    $wire attach $net
  }
}

# Count the new wire by layer
set routed_layers [dict create]
dict for {name kind} $kinds {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer_name [expr {$via ne "NULL" ? [$via getName] : [[$shape getVia] getName]}]
    } else {
      set layer_name [[$shape getTechLayer] getName]
    }
    dict incr routed_layers $layer_name
  }
}
dict for {layer_name count} $routed_layers {
  puts "eco: changed nets hold $count shapes of $layer_name"
}

# Check the whole layout
set real_results [file normalize $results]
set violations [router_violations $real_results/5_route_drc.rpt]
set antennas [check_antennas -report_file $real_results/5_route_antennas.rpt]
set wiring [check_wiring]
puts "route: $violations router violations, $antennas antenna violations, $wiring wiring faults"

write_db $results/5_route.odb
