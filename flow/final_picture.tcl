# Routed layout picture

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set_thread_count $thread_count

# Read the final design
source [file join [file dirname [info script]] views.tcl]
read_def $results/final.def

# Draw every layer, the signal wires and the cells
# The whole die is named as the area, because a session that never showed
# its window has no size to draw in.
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
save_image -area [list 0 0 $die_width $die_height] -width 2000 $results/routed.png

# Draw the clock nets alone
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
save_image -area [list 0 0 $die_width $die_height] -width 2000 $results/routed_clock.png
