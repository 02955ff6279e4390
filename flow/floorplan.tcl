# Floorplan

source [file join [file dirname [info script]] libraries.tcl]
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)

# Read the netlist and constraints
read_verilog $::env(PNR_NETLIST)
link_design $design_name
read_sdc $::env(SDC_FILE)

# Make the die and rows
set core_width [expr {$die_width - 2 * $core_inset}]
set core_height [expr {$die_height - 2 * $core_inset}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset \
    [expr {$core_inset + $core_width}] [expr {$core_inset + $core_height}]]
set block [ord::get_db_block]

# Put tracks on the cells' grid
# The technology's pitches (0.42 on horizontal, 0.48 on vertical layers) are
# used both ways, so that pins of the cells land on tracks in x and y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# Find the banks
source [file join $flow_dir floorplan_procs.tcl]
set line_banks [find_banks $bank_512]
set store_banks [find_banks $bank_256]
if {[dict size $line_banks] != 8 || [dict size $store_banks] != 2} {
  error "expected 8 line-buffer and 2 trajectory-store banks,\
    found [dict size $line_banks] and [dict size $store_banks]"
}

# Derive the bank rows from the bank sizes
# Positions are in the die. Columns count from the nominal core edge, 20 um
# inside the die, as in the plan. Row A stands against the top of the rows,
# which the site grid puts 3.48 um under the nominal core edge, so every
# bank row sits that much lower than the plan's figures.
set db_units [$block getDbUnitsPerMicron]
set master_512 [[ord::get_db] findMaster $bank_512]
set master_256 [[ord::get_db] findMaster $bank_256]
set line_width [expr {double([$master_512 getWidth]) / $db_units}]
set line_height [expr {double([$master_512 getHeight]) / $db_units}]
set store_height [expr {double([$master_256 getHeight]) / $db_units}]
set rows_top [expr {double([[$block getCoreArea] yMax]) / $db_units}]
set rows_east [expr {double([[$block getCoreArea] xMax]) / $db_units}]
set bank_gap 40.0
set stripe_ab 200.0
set stripe_store 60.0

# Stand the bank columns against the east end of the rows
# The west column takes what is left, rounded down to the 0.48 um site.
set west_column [expr {floor(($rows_east - $core_inset - 3 * $line_width - 2 * $bank_gap) / 0.48) * 0.48}]

set row_a_y [expr {$rows_top - $line_height}]
set row_b_y [expr {$row_a_y - $stripe_ab - $line_height}]
set row_c_y [expr {$row_b_y - $bank_gap - $line_height}]
set store_0_y [expr {$row_b_y - $bank_gap - $store_height}]
set store_1_y [expr {$store_0_y - $stripe_store - $store_height}]
proc column_x {column} {
  global core_inset west_column line_width bank_gap
  return [expr {$core_inset + $west_column + $column * ($line_width + $bank_gap)}]
}

# Place the banks
# Row A faces its pins south and row B north, both into stripe AB. Row C
# faces south into the south band. The store banks face each other across
# their own stripe.
set bank_places [list \
  [dict get $line_banks 0] 0 $row_a_y R0 \
  [dict get $line_banks 1] 1 $row_a_y R0 \
  [dict get $line_banks 2] 2 $row_a_y R0 \
  [dict get $line_banks 3] 0 $row_b_y MX \
  [dict get $line_banks 4] 1 $row_b_y MX \
  [dict get $line_banks 5] 2 $row_b_y MX \
  [dict get $line_banks 6] 1 $row_c_y R0 \
  [dict get $line_banks 7] 2 $row_c_y R0 \
  [dict get $store_banks 0] 0 $store_0_y R0 \
  [dict get $store_banks 1] 0 $store_1_y MX]
foreach {inst column y orient} $bank_places {
  set x [column_x $column]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  puts [format "bank %-40s %-2s at (%.2f, %.2f) in the core" [$inst getName] $orient \
    [expr {$x - $core_inset}] [expr {$y - $core_inset}]]
}

# Cut rows under the banks, their halos and the gaps between columns
# The kit's cells hold their own well taps, so no tap or end cap cells go in.
# The 40 um gaps between bank columns stay free of rows: they are routing
# channels for the crossing of rows B and C, and rows there would bring
# rails and a strap whose via stacks take a fifth of their tracks.
cut_rows -halo_width_x [expr {$bank_gap / 2}] -halo_width_y $bank_halo -row_min_width 10

# Clear the whole west gap beside the trajectory store
# The store reaches 106 um below row C, so the halos leave rows in half the
# gap beside it and in the store stripe's east end. The VSS strap at
# x = 1331.68 um drops a via stack on each of those rows, right where the
# crossing leaves the gap, and global route overflowed there on Metal2.
set west_gap_x [expr {[column_x 0] + $line_width}]
set cut [cut_rows_in_box $west_gap_x [expr {$store_1_y - $bank_halo}] [column_x 1] $row_b_y]
puts "rows: $cut rows cut in the west gap beside the store"

# Open the gaps' mouths
# Every 40 um gap holds a supply strap or stands beside one, and each row
# that the strap crosses gets a Metal1 to TopMetal1 via stack, which blocks
# a tenth of the gap's Metal2 and Metal4 tracks. Rows are cut over the whole
# of stripe AB and 30 um into the south band in line with each gap, so the
# crossing keeps the gap's full width until it turns.
set mouth_depth 30.0
foreach column {0 1} {
  set x1 [expr {[column_x $column] + $line_width}]
  set x2 [column_x [expr {$column + 1}]]
  set bottom [expr {($column == 0 ? $store_1_y : $row_c_y) - $bank_halo}]
  set cut [cut_rows_in_box $x1 [expr {$bottom - $mouth_depth}] $x2 $bottom]
  incr cut [cut_rows_in_box $x1 [expr {$row_b_y + $line_height}] $x2 $row_a_y]
  puts "rows: $cut rows cut at the mouths of gap $column"
}

# Keep the placer out of the channel between row B and the rows under it
# A soft blockage keeps global placement out and still lets repair put
# buffers there.
create_blockage -soft -region [list [column_x 0] [expr {$row_b_y - $bank_gap + $bank_halo}] \
  [expr {[column_x 2] + $line_width}] [expr {$row_b_y - $bank_halo}]]

# Place the pins
source [file join $flow_dir pins.tcl]

# Swap flip-flops for their scan twins
source [file join $flow_dir scan_replace.tcl]

# Build the power grid
source [file join $flow_dir pdn.tcl]

# Count the TopMetal1 tracks left for the crossing over rows B and C
lassign [free_top_tracks [column_x 0] $row_c_y [expr {[column_x 2] + $line_width}] \
  [expr {$row_b_y + $line_height}]] free total
puts "grid: $free of $total TopMetal1 tracks over the bank columns are free"
if {$free < 450} {
  error "grid: the crossing needs 450 free TopMetal1 tracks"
}

# Report and save
report_design_area
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
