# Netlist edits of an ECO on a routed database

# Find a net or instance by the netlist's name
# Escaped netlist names keep their brackets escaped in the database, bus
# bits of ports do not, so both spellings are tried.
proc eco_escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [eco_escaped $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [eco_escaped $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# Create a net of the ECO and mark it as changed
proc eco_make_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: cannot create net $name"
  }
  dict set ::eco_changed_nets $name 1
  return $name
}

# Create a cell of the ECO, not yet placed
proc eco_make_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create instance $name"
  }
  return $name
}

# Connect a pin of a new cell to a net
proc eco_connect {inst_name pin net_name} {
  set inst [eco_find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  set net [eco_find_net $net_name]
  $iterm connect $net
  dict set ::eco_changed_nets [$net getName] 1
}

# Move a register's input pin to a new net and return the net it left
proc eco_rewire {inst_name pin net_name} {
  set inst [eco_find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  set old_name [$old getName]
  $iterm disconnect
  $iterm connect [eco_find_net $net_name]
  dict set ::eco_changed_nets $old_name 1
  dict set ::eco_changed_nets [[eco_find_net $net_name] getName] 1
  return $old_name
}

# Remove the logic that no longer drives anything
# A net whose only loads are antenna diodes is dead too, and its diodes go
# with its driver. Registers, clock gates and banks are never removed.
proc eco_sweep {net_names} {
  set block [ord::get_db_block]
  set removed {}
  set pending $net_names
  while {[llength $pending]} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set live 0
    set diodes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
        lappend diodes $inst
      } else {
        set live 1
      }
    }
    if {$live || $driver eq ""} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(sg13g2_s?df|sg13g2_dl|sg13g2_s?lgcp|RM_IHPSG13|sg13g2_tie)} $master]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} {
        lappend pending [$input getName]
        dict set ::eco_changed_nets [$input getName] 1
      }
    }
    foreach diode $diodes {
      lappend removed [list [$diode getName] [[$diode getMaster] getName]]
      odb::dbInst_destroy $diode
    }
    lappend removed [list [$driver getName] $master]
    odb::dbInst_destroy $driver
    dict unset ::eco_changed_nets $name
    odb::dbNet_destroy $net
  }
  return $removed
}

# Place each new cell where its connected cells are
# The target is the mean place of the placed cells on the new cell's nets,
# taken again for cells that reach only other new cells.
proc eco_place_targets {cell_names} {
  set targets [dict create]
  for {set round 0} {$round < 4} {incr round} {
    foreach name $cell_names {
      set inst [eco_find_inst $name]
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || [string match sg13g2_antenna* [[$neighbour getMaster] getName]]} {
            continue
          }
          set neighbour_name [$neighbour getName]
          if {[dict exists $targets $neighbour_name]} {
            lassign [dict get $targets $neighbour_name] x y
          } elseif {[$neighbour isPlaced]} {
            lassign [$neighbour getLocation] x y
          } else {
            continue
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count} {
        dict set targets $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      }
    }
  }
  foreach name $cell_names {
    if {![dict exists $targets $name]} {
      error "eco: no placed neighbour for $name"
    }
  }
  return $targets
}
