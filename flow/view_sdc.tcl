# Constraints of one mode for the hand-off, written flat with the mean clock
# arrivals of the routed tree resolved, in a session of their own

source [file join [file dirname [info script]] lib.tcl]

read_libraries slow
read_db $results_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
write_sdc $::env(PNR_VIEW_SDC)
