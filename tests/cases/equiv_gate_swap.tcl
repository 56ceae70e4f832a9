# One AND gate of the gain unit turned into an OR (an edit for flow/equiv_netlist.tcl)
set db [ord::get_db]
set gate ""
foreach inst [$block getInsts] {
    if {[string match u_gain.* [$inst getName]] && [regexp {^AND2x2_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> vt]} {
        set gate $inst
        break
    }
}
if {$gate eq ""} { error "no AND2x2 gate in u_gain" }
$gate swapMaster [$db findMaster OR2x2_ASAP7_75t_$vt]
puts "[$gate getName] is now an OR"
