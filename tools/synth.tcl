# Block synthesis

# Words from make: top module, result folder, SDC, threads, include folders as one list, then the RTL sources
lassign $argv top out_dir sdc threads includes
set sources [lrange $argv 5 end]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $threads

# Slow corner, standard cells first so that their units hold, the two SRAMs last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Technology and cell LEF, so that wires are estimated from the layers rather than Liberty's wire-load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Cells that synthesis must not choose
set barred {}
# Clock gates stand only where the RTL places them
lappend barred sg13g2_lgcp_1 sg13g2_slgcp_1
# Bus keeper and the double-drive reset flop, which the layout flow bars too
lappend barred sg13g2_sighold sg13g2_dfrbp_2
# Delay cells, left to hold repair
lappend barred sg13g2_dlygate4sd*
# Scan flops, which the scan step swaps in for plain ones
lappend barred sg13g2_sdf*
# Three-state drivers, which no net of this block needs
lappend barred sg13g2_ebufn_* sg13g2_einvn_*
set_dont_use $barred

# Registers store the RTL value, never its complement, so that equivalence and the RTL check pair them
set_design_rules -same_polarity

# Keep every register of the RTL by its name, also constant and equal ones, for the sign-off RTL check
set_register_policy keep
set_keep_registers

# Name the two resets, so that what they clear counts as known once they are released
set_reset_inputs {core_rst_n fabric_rst_n}

# Read the design and the functional constraints, whose port budgets need the sign-off procedures
set options [list -top $top]
foreach folder $includes {
  lappend options -include $folder
}
read_rtl {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Build for the given clocks, keeping the inner stages that guide the equivalence check
puts "synth: building $top"
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate > $out_dir/estimate.rpt
report_self_check > $out_dir/self_check.rpt
puts "synth: wrote $out_dir/$top.v"

# Count cells and area by kind
set kinds {cells logic buffers ties flops latches clock_gates macros}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  set found [list cells]
  if {[get_property $cell is_macro]} {
    lappend found macros
  } elseif {[string match *lgcp* $ref]} {
    lappend found clock_gates
  } elseif {[string match sg13g2_df* $ref] || [string match sg13g2_sdf* $ref]} {
    lappend found flops
  } elseif {[regexp {^sg13g2_dl[hl]} $ref]} {
    lappend found latches
  }
  if {[get_property $cell is_buffer]} {
    lappend found buffers
  } elseif {[string match sg13g2_tie* $ref]} {
    lappend found ties
  } else {
    lappend found logic
  }
  foreach kind $found {
    incr count($kind)
    set area($kind) [expr {$area($kind) + [get_property $cell area]}]
  }
}

# Count flip-flops clocked through a clock gate, following buffers on the gated clock
set gated [dict create]
foreach gate [get_cells -filter "ref_name =~ *lgcp*" *] {
  set pending [get_pins -of_objects $gate -filter "direction == output"]
  while {[llength $pending]} {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_fanout -from $pin -only_cells -levels 1] {
      set ref [get_property $load ref_name]
      if {[get_property $load is_buffer]} {
        lappend pending {*}[get_pins -of_objects $load -filter "direction == output"]
      } elseif {[string match sg13g2_df* $ref] || [string match sg13g2_sdf* $ref]} {
        dict set gated [get_full_name $load] 1
      }
    }
  }
}

# Write the count table
set labels {cells "all cells" logic "cells without buffers or ties" buffers buffers ties "tie cells" \
  flops flip-flops latches latches clock_gates "clock gates" macros macros}
set report [open $out_dir/cells.rpt w]
puts $report [format "%-34s %8s %14s" kind count "area (um2)"]
foreach kind $kinds {
  puts $report [format "%-34s %8d %14.1f" [dict get $labels $kind] $count($kind) $area($kind)]
}
set share [expr {$count(flops) ? 100.0 * [dict size $gated] / $count(flops) : 0.0}]
puts $report [format "%-34s %8d %13.1f%%" "flip-flops behind clock gates" [dict size $gated] $share]
close $report
