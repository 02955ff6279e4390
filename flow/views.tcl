# Layout views

# Read the platform's LEF views, which sign-off reads too
# The kit's own technology LEF names the TopMetal1 via rule viaTop1Array
# where the platform's has viagen56, and sign-off cannot read a DEF whose
# grid vias were made with the kit's rule.
set lef_views $::env(PLATFORM_DIR)/lef
read_lef $lef_views/sg13g2_tech.lef
read_lef $lef_views/sg13g2_stdcell.lef
foreach bank [list $bank_512 $bank_256] {
  read_lef $lef_views/$bank.lef
}
