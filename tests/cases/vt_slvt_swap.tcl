# Every RVT logic cell swapped for its SLVT twin (an edit for flow/check_vt.tcl)
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match {TAPCELL*} $name] || ![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    incr swapped
}
puts "cells swapped to SLVT: $swapped"
