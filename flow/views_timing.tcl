# Liberty model of the final database (DB) at one corner (CORNER), from its parasitics and constraints
read_db $::env(DB)
source [file join [file dirname [info script]] corner_libraries.tcl]
set top [[ord::get_db_block] getName]

read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

write_timing_model -library_name ${top}_$corner $::env(VIEWS)/${top}_$corner.lib
