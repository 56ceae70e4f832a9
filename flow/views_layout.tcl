# Abstract, netlist and parasitics of the final database (DB) into VIEWS
read_db $::env(DB)
source [file join [file dirname [info script]] corner_libraries.tcl]
set block [ord::get_db_block]
set views $::env(VIEWS)
set top [$block getName]
file mkdir $views

write_abstract_lef $views/$top.lef

# Netlist without taps, fill and decap, which have no function and no timing view
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { lappend physical $master }
}
write_verilog -remove_cells $physical $views/$top.v

# Parasitics
# The platform's rules hold a single RC model, so one extraction serves every corner. An unrouted database
# is refused, unless VIEWS_UNROUTED is set for a trial run of these scripts, whose wires are then partly
# missing.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
if {$routed} {
    extract_parasitics -ext_model_file $rules
} elseif {[info exists ::env(VIEWS_UNROUTED)] && $::env(VIEWS_UNROUTED) eq "1"} {
    puts "note: $::env(DB) is not routed, so its parasitics hold pins and no wires"
    extract_parasitics -ext_model_file $rules -allow_connection_faults
} else {
    error "$::env(DB) is not routed"
}
foreach corner {SS TT FF} {
    write_spef $views/${top}_$corner.spef
}
