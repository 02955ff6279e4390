# Flip-flops behind clock gates

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read technology, cells and banks
source [file join [file dirname [info script]] views.tcl]

# Read the typical corner
set kit_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit_views/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach bank [list $bank_512 $bank_256] {
  read_liberty $kit_views/sg13g2_sram/lib/${bank}_typ_1p20V_25C.lib
}

# Read the netlist
set netlist $::env(NETLIST)
if {![file readable $netlist]} {
  puts "gated_share: FAIL: cannot read $netlist"
  exit 1
}
read_verilog $netlist
link_design $design_name

set gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set minimum_share 0.90

# Trace a clock net back through buffers and inverters
# Nets are looked up once and remembered, since a gate's output feeds many
# flip-flops.
proc clock_source {net} {
  global source_of gate_cells
  set name [get_full_name $net]
  if {[info exists source_of($name)]} {
    return $source_of($name)
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] == 0} {
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports] > 0} {
      set source "port [get_full_name [lindex $ports 0]]"
    } else {
      set source "undriven"
    }
  } else {
    set driver [lindex $drivers 0]
    set instance [get_cells -of_objects $driver]
    set cell [get_property $instance ref_name]
    set library_cell [get_lib_cells */$cell]
    if {[lsearch -exact $gate_cells $cell] >= 0} {
      set source "gate"
    } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
      set input [get_pins -of_objects $instance -filter "direction==input"]
      set source [clock_source [get_nets -of_objects [lindex $input 0]]]
    } else {
      set source "cell $cell"
    }
  }
  set source_of($name) $source
  return $source
}

# Classify every flip-flop by the source of its clock
# Lockup latches are level-sensitive and the banks are no registers here,
# so neither is counted.
set flops [all_registers -edge_triggered -cells]
set total 0
set gated 0
foreach flop $flops {
  set cell [get_property $flop ref_name]
  if {[string match RM_* $cell]} {
    continue
  }
  incr total
  set clock_pins [get_pins -of_objects $flop -filter "is_clock==1"]
  if {[llength $clock_pins] != 1} {
    puts "gated_share: FAIL: [get_full_name $flop] has [llength $clock_pins] clock pins"
    exit 1
  }
  set source [clock_source [get_nets -of_objects [lindex $clock_pins 0]]]
  if {$source eq "gate"} {
    incr gated
  } else {
    incr ungated($source)
  }
}

# Report and judge
if {$total == 0} {
  puts "gated_share: FAIL: no flip-flops in $netlist"
  exit 1
}
puts "gated_share: $netlist"
foreach source [lsort [array names ungated]] {
  puts [format "gated_share:   %6d clocked from %s" $ungated($source) $source]
}
set share [expr {double($gated) / $total}]
set verdict [expr {$share >= $minimum_share ? "pass" : "FAIL"}]
puts [format "gated_share: %s %d of %d flip-flops behind clock gates, %.1f%% against at least %.0f%%" \
  $verdict $gated $total [expr {100.0 * $share}] [expr {100.0 * $minimum_share}]]
if {$verdict ne "pass"} {
  exit 1
}
