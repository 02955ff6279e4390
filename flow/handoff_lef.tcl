# Abstract view of the block

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $::env(VIEWS_DB)

# Write pins and obstructions
write_abstract_lef $::env(VIEW_FILE)
