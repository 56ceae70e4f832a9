# Proof copy of the chroma-bypass netlist: the two spare flops that hold CONTROL bit 2 take the RTL's register
# names, so that the prover pairs them by name. A name changes no function.
set roles {working_bit {u_regport.bypass_working$_DFFE_PP_} shadow_bit {u_regport.bypass_shadow$_DFFE_PP_}}
set handle [open [file join [file dirname [info script]] .. chroma spares.txt]]
foreach line [split [read $handle] \n] {
    lassign [regexp -all -inline {\S+} $line] role name
    if {![dict exists $roles $role]} continue
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no spare $name" }
    $inst rename [dict get $roles $role]
    dict unset roles $role
}
close $handle
if {[dict size $roles]} { error "no spare for [dict keys $roles]" }
