# Proof copy of a metal-only revision's netlist: the two spare flops that hold the new CONTROL bit take the
# RTL's register names, so that the prover pairs them by name. A name changes no function.
# SPARE_TABLE and SPARE_PREFIX name the revision's table and registers, the chroma-bypass revision's by default.
set table [expr {[info exists ::env(SPARE_TABLE)] ? $::env(SPARE_TABLE) : [file join [file dirname [info script]] .. chroma spares.txt]}]
set prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "u_regport.bypass"}]
set roles [list working_bit "${prefix}_working\$_DFFE_PP_" shadow_bit "${prefix}_shadow\$_DFFE_PP_"]
set handle [open $table]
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
