# Layout picture

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set_thread_count $thread_count

# Read the routed design
source [file join [file dirname [info script]] views.tcl]
read_def $results/3_grt.def

# Draw cells, banks and the TopMetal1 straps
# The whole die is named as the area, because a session that never showed
# its window has no size to draw in.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Instances/*" visible true
save_image -area [list 0 0 $die_width $die_height] -width 1600 $results/layout.png
