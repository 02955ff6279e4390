# Scan flip-flops

# Replace each flip-flop by its scan twin under the same name
# The twin has two more pins, so the cell is made anew and takes over the
# old one's nets. SCD and SCE stay open until the chains are stitched.
set block [ord::get_db_block]
set replace_counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_pairs $master]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_pairs $master]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  dict incr replace_counts $master
}
dict for {master count} $replace_counts {
  puts [format "scan: %6d %s replaced by %s" $count $master [dict get $scan_pairs $master]]
}

# Leave no flip-flop without scan
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"
      && [$master findMTerm SCD] eq "NULL"} {
    error "flip-flop [$inst getName] ([$master getName]) has no scan twin"
  }
}
