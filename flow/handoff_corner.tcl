# Libraries of one corner

# Read the kit's cells and banks at the corner of the session alone
# With both corners loaded, the fast view takes the slow corner's figures in
# places (its minimum period came out 7.64 ns for 3.29), and such a view can
# hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set corner_names [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $corner_names $corner] cell_corner bank_corner
set kit_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit_views/sg13g2_stdcell/lib/sg13g2_stdcell_${cell_corner}.lib
foreach bank [list $bank_512 $bank_256] {
  read_liberty $kit_views/sg13g2_sram/lib/${bank}_${bank_corner}.lib
}
