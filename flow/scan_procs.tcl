# Scan chain procedures

# Return the cell that drives a net, or the input port's name
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return {}
}

# Trace a clock pin back to its port through buffers, inverters and gates
# An odd number of inverters on the way marks the clock with a tilde.
proc clock_root {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    lassign $driver kind what
    if {$kind eq "port"} {
      return [expr {$inverted ? "~$what" : $what}]
    }
    set inst [$what getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    }
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Tell whether an instance is the first stage of a synchronizer
proc is_sync_first_stage {inst} {
  set leaf [lindex [split [$inst getName] "./"] end]
  return [regexp {^meta([^A-Za-z0-9_]|_reg|$)} $leaf]
}
