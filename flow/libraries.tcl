# Libraries

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read technology, cells and banks
source [file join [file dirname [info script]] views.tcl]

# Read the slow corner
set kit_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit_views/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach bank [list $bank_512 $bank_256] {
  read_liberty $kit_views/sg13g2_sram/lib/${bank}_slow_1p08V_125C.lib
}
