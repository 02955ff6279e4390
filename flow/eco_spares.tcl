# Spare-cell ECO edits

source [file join [file dirname [info script]] route_procs.tcl]
set results $::env(RESULTS_DIR)
set reach_um $::env(ECO_SPARE_REACH_UM)

# Read the routed start database
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_iterm {path} {
  if {![regexp {^(.+)/([^/]+)$} $path -> inst_name pin_name]} {
    error "eco: '$path' is not INSTANCE/PIN"
  }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin_name on $inst_name"
  }
  return $iterm
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Read the edit file
set gates {}
set moves {}
set anchors {}
set reroutes {}
set edit_file [open $::env(ECO_SPARE_EDITS)]
while {[gets $edit_file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    gate {
      set pins {}
      foreach pair [lrange $words 3 end] {
        lassign [split $pair =] pin net
        lappend pins $pin $net
      }
      lappend gates [list [lindex $words 1] [lindex $words 2] $pins]
    }
    move {
      lappend moves [lrange $words 1 2]
    }
    anchor {
      lappend anchors [lrange $words 1 2]
    }
    reroute {
      lappend reroutes [lindex $words 1]
    }
    default {
      error "eco: cannot read '$line'"
    }
  }
}
close $edit_file
set gate_names [lmap gate $gates {lindex $gate 0}]

# Note every net's pins before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}

# Find the free spares
# A spare is free while every input is on a tie net and its output is open.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
        return 0
      }
    } elseif {$net ne "NULL"} {
      return 0
    }
  }
  return 1
}
set free_spares [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [spare_is_free $inst]} {
    dict lappend free_spares [[$inst getMaster] getName] $inst
  }
}
dict for {master insts} $free_spares {
  puts "eco: [llength $insts] free spares of $master"
}

# Aim each gate at the cells that its existing nets join
# A gate's point is the mean place of the drivers of its input nets and of
# the cells whose pins move to its output. An input from another gate counts
# at that gate's spare, so the file lists the driving gate first.
proc gate_point {name pins} {
  set places {}
  dict for {pin net_name} $pins {
    if {$net_name in $::gate_names} {
      if {[dict exists $::chosen $net_name]} {
        lappend places [inst_center [dict get $::chosen $net_name]]
      }
      continue
    }
    set driver [[find_net $net_name] getFirstOutput]
    if {$driver ne "NULL"} {
      lappend places [inst_center [$driver getInst]]
    }
  }
  foreach move $::moves {
    lassign $move path net_name
    if {$net_name eq $name} {
      lappend places [inst_center [[find_iterm $path] getInst]]
    }
  }
  if {[llength $places] == 0} {
    error "eco: gate $name joins no existing cell"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
  return [list $x $y]
}

# Take the nearest free spare of each gate's cell
# The search stops the ECO when no free spare of a cell lies within reach.
set chosen [dict create]
set plan [open $results/eco_spares.txt w]
puts $plan [format "%-20s %-16s %-20s %10s %10s %9s" gate cell spare x_um y_um reach_um]
foreach gate $gates {
  lassign $gate name master pins
  lassign [gate_point $name $pins] x y
  set best {}
  set best_distance inf
  foreach inst [expr {[dict exists $free_spares $master] ? [dict get $free_spares $master] : {}}] {
    if {$inst in [dict values $chosen]} {
      continue
    }
    lassign [inst_center $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set reach [expr {$best_distance / double($units)}]
  if {$best eq "" || $reach > $reach_um} {
    set free [expr {[dict exists $free_spares $master] ? [llength [dict get $free_spares $master]] : 0}]
    error "eco: no free $master within $reach_um um of gate $name ($free free in the layout, nearest at $reach um)"
  }
  dict set chosen $name $best
  lassign [inst_center $best] spare_x spare_y
  puts $plan [format "%-20s %-16s %-20s %10.2f %10.2f %9.1f" $name $master [$best getName] \
    [expr {$spare_x / double($units)}] [expr {$spare_y / double($units)}] $reach]
  puts "eco: gate $name takes [$best getName], $reach um from its cells"
}
close $plan

# Make each gate's output net
# The spares stay dont_touch for every later step, so the mark is lifted
# only for the edits.
set tie_nets {}
dict for {name spare} $chosen {
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch] && $net ni $tie_nets} {
      $net setDoNotTouch 0
      lappend tie_nets $net
    }
  }
}
foreach gate $gates {
  set name [lindex $gate 0]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  set spare [dict get $chosen $name]
  foreach iterm [$spare getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      $iterm connect $net
    }
  }
}

# Take the inputs off the tie nets and join them to their nets
foreach gate $gates {
  lassign $gate name master pins
  set spare [dict get $chosen $name]
  dict for {pin net_name} $pins {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
      error "eco: $master has no input $pin"
    }
    $iterm disconnect
    $iterm connect [find_net $net_name]
  }
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [string match spare_*_low_* [expr {$net eq "NULL" ? "" : [$net getName]}]]} {
      error "eco: input [$iterm getMTerm] of [$spare getName] is left on a tie net"
    }
  }
}

# Move the pins to their new nets
foreach move $moves {
  lassign $move path net_name
  set iterm [find_iterm $path]
  $iterm disconnect
  $iterm connect [find_net $net_name]
}

dict for {name spare} $chosen {
  $spare setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# List the nets whose pins changed, and how
# A net that lost a pin or is new is routed afresh. A net that only gained
# pins keeps its wires and gets a branch to each new pin.
set changes [open $results/eco_nets.txt w]
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  set pins [net_pins $net]
  if {![dict exists $before $name]} {
    set kind new
  } else {
    set old [dict get $before $name]
    if {$pins eq $old} {
      continue
    }
    set lost 0
    foreach pin $old {
      if {$pin ni $pins} {
        incr lost
      }
    }
    set kind [expr {$lost > 0 ? "reroute" : "branch"}]
    foreach reroute $reroutes {
      if {$name eq [[find_net $reroute] getName]} {
        set kind reroute
      }
    }
  }
  set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
  set gained {}
  foreach pin $pins {
    if {$pin ni $old} {
      lappend gained $pin
    }
  }
  set anchor ""
  foreach entry $anchors {
    lassign $entry anchor_net anchor_pin
    if {[$net getName] eq [[find_net $anchor_net] getName]} {
      set anchor $anchor_pin
    }
  }
  puts $changes "$kind $name [join $gained ,] $anchor"
  puts "eco: $kind net $name, new pins [join $gained { }]"
  incr changed
}
close $changes
puts "eco: [llength $gates] spare gates, $changed nets changed"

write_db $results/eco_edit.odb
