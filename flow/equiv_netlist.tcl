# Netlist for the equivalence proof, without the scan outputs and the cells that have no function
# A database comes in DB, or a synthesized netlist in SYNTH; the netlist goes to NETLIST.
if {[info exists ::env(DB)]} {
    read_db $::env(DB)
    source [file join [file dirname [info script]] corner_libraries.tcl]
} else {
    source [file join [file dirname [info script]] corner_libraries.tcl]
    read_verilog $::env(SYNTH)
    link_design [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "millpond_shr"}]
}
set block [ord::get_db_block]

if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    source $::env(EDIT)
}

# The RTL ties scan_out low and the chains drive it in layout, so neither side compares it.
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != 10} { error "expected 10 scan outputs, found $removed" }

# Taps, fill and decap have no timing view, and the proof would stop at them.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { lappend physical $master }
}
write_verilog -remove_cells $physical $::env(NETLIST)
