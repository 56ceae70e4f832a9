# Constraints of one mode (MODE, SDC) as read on the final database (DB), with the clock tree's arrivals
# The port budgets count from a register near the mean clock arrival, which is chosen with the wires of
# SPEF at the corner of CORNER.
read_db $::env(DB)
source [file join [file dirname [info script]] corner_libraries.tcl]
set top [[ord::get_db_block] getName]

read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc $::env(VIEWS)/${top}_$::env(MODE).sdc
