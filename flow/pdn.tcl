# Power grid

# Join the cells' and banks' supply pins to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails and vertical TopMetal1 straps
# The TopMetal1 straps are the block's supply pins. Over the bank columns
# TopMetal1 also carries the north-south crossing of rows B and C, so the
# straps are placed to block as few of its tracks (3.28 um pitch, 1.64 um
# wire and space) as possible:
#  - each strap is centred half-way between two tracks, at a multiple of
#    3.28 um from the die's west edge, and at 4.8 um wide it blocks only
#    those two tracks (the next ones stay 1.70 um clear of it);
#  - a VDD and a VSS strap repeat every 78.72 um (24 tracks) and stand 12
#    tracks apart, so 20 of every 24 tracks stay free, about 618 of the 742
#    over the three columns against the 450 that the crossing needs;
#  - the first VDD strap's centre lies at x = 32.8 um (10 track pitches)
#    in the die, and the grid counts its offset from the core's edge.
# The rails between two straps of one net are at most 78.72 um long, which
# keeps their drop far below a millivolt.
set strap_width 4.8
set strap_pitch 78.72
set core_x [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set strap_offset [expr {32.8 - $core_x}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -starts_with POWER

# Keep the rail via stacks two cuts wide
# A stack as wide as the strap (12 cuts) blocks 11 Metal2 and 11 Metal4
# tracks beneath every strap on every row, which took 15 of the 19 vertical
# tracks of each gcell under a strap and overflowed the west column at the
# register file's read ports. Two cuts block two or three tracks. At a
# crowded spot a stack carries 54 uA and drops 2.3 mV, against a budget of
# 32 mV per rail (derived in the floorplan document).
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# Bank grid: horizontal Metal5 straps across the banks' Metal4 supply pins
# VDD! covers the 38.8 um next to a bank's pin edge and VDDARRAY! the rest,
# with VSS! beside both. A pitch of 24 um puts at least one VDD strap over
# each part and about eight VSS straps over every bank. At 3 um wide the
# straps block 18 of every 57 Metal5 tracks above the banks.
define_pdn_grid -name banks -macro -cells [list $bank_512 $bank_256] \
  -grid_over_boundary -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid banks -layer Metal5 -width 3.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

# Check that every cell and bank reaches the straps
check_power_grid -net VDD
check_power_grid -net VSS
