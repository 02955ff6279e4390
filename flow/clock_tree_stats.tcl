# Clock-tree statistics of a routed database
#
# Counts, for each clock's tree and for the trees below the clock gates,
# the buffers and inverters that drive clock nets, their area, the clock
# nets, their routed wire length and the sinks (flip-flop, latch, gate and
# bank clock pins), so that the trees of two layouts can be compared. Reads
# STATS_DB and writes STATS_OUT.

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(STATS_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

set nets 0
set length 0.0
set buffers 0
set buffer_area 0.0
set sinks [dict create flop 0 gate 0 bank 0 latch 0 other 0]
set by_master [dict create]
set lengths_by_kind [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr nets
  set wire [$net getWire]
  set net_length 0.0
  if {$wire ne "NULL"} {
    set net_length [expr {[$wire getLength] / $units}]
  }
  set length [expr {$length + $net_length}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$iterm isOutputSignal]} {
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
        incr buffers
        set buffer_area [expr {$buffer_area + [$master getWidth] * [$master getHeight] / $units / $units}]
        dict incr by_master $name
      }
      continue
    }
    if {[$master getType] eq "BLOCK"} {
      dict incr sinks bank
    } elseif {[string match sg13g2_*lgcp* $name]} {
      dict incr sinks gate
    } elseif {[string match sg13g2_*dll* $name] || [string match sg13g2_*dlh* $name]} {
      dict incr sinks latch
    } elseif {[regexp {^sg13g2_s?df} $name]} {
      dict incr sinks flop
    } elseif {![regexp {^sg13g2_(buf|inv|dlygate|antenna)} $name]} {
      dict incr sinks other
    }
  }
}
set out [open $::env(STATS_OUT) w]
puts $out "clock-tree statistics of $::env(STATS_DB)"
puts $out [format "clock nets %d, routed wire %.0f um" $nets $length]
puts $out [format "buffers and inverters on clock nets %d, area %.0f um2" $buffers $buffer_area]
dict for {master count} [lsort -stride 2 $by_master] {
  puts $out [format "  %-20s %6d" $master $count]
}
puts $out "sinks: [join [lmap {kind count} $sinks {format "%s %d" $kind $count}] {, }]"
close $out
puts [read [open $::env(STATS_OUT)]]
