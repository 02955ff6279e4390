# Kit views

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set kit_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read technology, cells and banks
read_lef $kit_views/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_views/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach bank [list $bank_512 $bank_256] {
  read_lef $kit_views/sg13g2_sram/lef/$bank.lef
}

# Read the slow corner
read_liberty $kit_views/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach bank [list $bank_512 $bank_256] {
  read_liberty $kit_views/sg13g2_sram/lib/${bank}_slow_1p08V_125C.lib
}
