# Chain 3 cut halfway, its middle flop's scan input tied low (an edit for tests/scan_netlist.tcl)
set chain 3
set flops {}
set listing [open $::env(CHAINS)]
while {[gets $listing line] >= 0} {
    if {[lindex [split $line] 0] == $chain} { lappend flops [lindex [split $line] 1] }
}
close $listing
if {[llength $flops] < 2} { error "chain $chain not found in $::env(CHAINS)" }

set name [lindex $flops [expr {[llength $flops] / 2}]]
set flop [$block findInst $name]
if {$flop eq "NULL"} { error "no flop $name" }

set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_cut_tie]
set low [odb::dbNet_create $block scan_cut_low]
[$tie findITerm L] connect $low
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $low
puts "chain $chain cut at $name, flop [expr {[llength $flops] / 2 + 1}] of [llength $flops]"
