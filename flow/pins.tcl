# Pin placement

# Expand a bus into its bits, lowest first
proc bus_bits {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# List the south pins west to east
# Each lane's input bits come first, then its output bits. The handshake and
# marker pins sit between lanes 1 and 2.
proc lane_pins {lane} {
  set low [expr {16 * $lane}]
  set high [expr {$low + 15}]
  return [concat [bus_bits pix_in_data $low $high] [bus_bits pix_out_data $low $high]]
}
set south_pins [concat [lane_pins 0] [lane_pins 1] \
  {pix_in_valid pix_in_eol pix_in_eos pix_in_ready} \
  {pix_out_valid pix_out_eol pix_out_eos pix_out_ready} \
  [lane_pins 2] [lane_pins 3]]

# Spread them on Metal2 under the bank columns
# The span runs from the west column's edge to the core's east edge. The
# pitch is a whole number of Metal2 tracks (0.48 um).
set track_x 0.48
set span_x1 [expr {$core_inset + $west_column}]
set span_x2 [expr {$core_inset + $core_width}]
set south_count [llength $south_pins]
set south_pitch [expr {floor(($span_x2 - $span_x1) / $south_count / $track_x) * $track_x}]
set south_x [expr {($span_x1 + $span_x2 - ($south_count - 1) * $south_pitch) / 2}]
set south_x [expr {round($south_x / $track_x) * $track_x}]
foreach pin $south_pins {
  place_pin -pin_name $pin -layer Metal2 -location [list $south_x 0] -force_to_die_boundary
  set south_x [expr {$south_x + $south_pitch}]
}
puts [format "south: %d pins at %.2f um pitch" $south_count $south_pitch]

# List the west pins south to north, in groups
# The measurement streams feed the estimator in the south of the west
# column, the clocks enter near the middle of their sinks, and the AHB
# registers take the north.
set west_groups [list \
  [concat [bus_bits ifm_data 0 31] ifm_valid ifm_ready] \
  [concat [bus_bits cor_data 0 31] cor_valid cor_ready] \
  [concat scan_en test_mode [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]] \
  {core_clk core_rst_n fabric_clk fabric_rst_n} \
  [concat ahb_hsel [bus_bits ahb_haddr 0 12] [bus_bits ahb_htrans 0 1] ahb_hwrite \
    [bus_bits ahb_hsize 0 2] [bus_bits ahb_hburst 0 2] [bus_bits ahb_hprot 0 3] \
    ahb_hready [bus_bits ahb_hwdata 0 31] [bus_bits ahb_hrdata 0 31] \
    ahb_hreadyout ahb_hresp]]

# Centre them on Metal3 with a gap between groups
# 20 Metal3 tracks (8.4 um) between pins and 60 tracks between groups.
set track_y 0.42
set west_pitch [expr {20 * $track_y}]
set group_gap [expr {60 * $track_y}]
set west_count 0
foreach group $west_groups {
  incr west_count [llength $group]
}
set west_span [expr {($west_count - [llength $west_groups]) * $west_pitch \
  + ([llength $west_groups] - 1) * $group_gap}]
set west_y [expr {$core_inset + ($core_height - $west_span) / 2}]
set west_y [expr {round($west_y / $track_y) * $track_y}]
foreach group $west_groups {
  foreach pin $group {
    place_pin -pin_name $pin -layer Metal3 -location [list 0 $west_y] -force_to_die_boundary
    set west_y [expr {$west_y + $west_pitch}]
  }
  set west_y [expr {$west_y - $west_pitch + $group_gap}]
}
puts [format "west: %d pins at %.2f um pitch" $west_count $west_pitch]

# Leave no port unplaced
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}
