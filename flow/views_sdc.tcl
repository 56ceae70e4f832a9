# Constraints of one mode (MODE, SDC) as read on the final database (DB), with the clock tree's arrivals
read_db $::env(DB)
source [file join [file dirname [info script]] corner_libraries.tcl]
set top [[ord::get_db_block] getName]

set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc $::env(VIEWS)/${top}_$::env(MODE).sdc
