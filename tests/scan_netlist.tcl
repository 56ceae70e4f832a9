# Netlist of a scanned database for gate-level simulation
read_db $::env(DB)
set db [ord::get_db]
set block [ord::get_db_block]

if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    source $::env(EDIT)
}

# The platform has simulation models for RVT alone, so every LVT and SLVT cell is written as its RVT twin
# with the same pins and function.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|SL)$} $name {_ASAP7_75t_R} twin]} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} { error "no RVT twin $twin for [$inst getName]" }
    $inst setDoNotTouch 0
    $inst swapMaster $master
    incr swapped
}
puts "cells written as RVT: $swapped"

write_verilog $::env(NETLIST)
