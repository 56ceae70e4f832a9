# Spares for the chroma-bypass change: the nearest free spare of each type to the logic it joins
set base $::env(BASE)
read_db $base/9_route.odb
source [file join [file dirname [info script]] spare_change.tcl]
set block [ord::get_db_block]
set listing [read_spare_list $base/spares.txt]
set taken {}

set working [centre [instance {u_regport.control_working$_DFFE_PP_}]]
set shadow [centre [instance {u_regport.control_shadow$_DFFE_PP_}]]
set read_bit [centre [instance {u_regport.csr_rdata\[2\]$_DFFE_PP_}]]

set roles {}
lappend roles working_bit [nearest spare_*_cfg_flop_* $working]
lappend roles working_q [nearest spare_*_INVx2_* $working]
lappend roles working_hold [nearest spare_*_AND2x2_* $working]
lappend roles working_next [nearest spare_*_AO32x1 $working]
lappend roles shadow_bit [nearest spare_*_pix_flop $shadow]
lappend roles shadow_q [nearest spare_*_INVx2_* $shadow]
lappend roles shadow_next [nearest spare_*_AO32x1 $shadow]
lappend roles read_next [nearest spare_*_AO32x1 $read_bit]

# Chroma selects
# The output registers of tdata[47:24] are grouped by the island nearest each, and each group gets that
# island's AND2 and NAND2 of ENABLE with the inverted bypass shadow.
set groups {}
for {set bit 24} {$bit < 48} {incr bit} {
    set point [centre [instance "u_gain.m_axis_tdata\\\[$bit\\\]\$_DFF_P_"]]
    set best ""
    set best_distance 1e12
    dict for {id island} [dict get $listing islands] {
        set distance [expr {abs([dict get $island x] - [lindex $point 0]) + abs([dict get $island y] - [lindex $point 1])}]
        if {$distance < $best_distance} { set best $id; set best_distance $distance }
    }
    dict lappend groups $best $bit
}
dict for {id bits} $groups {
    set select spare_${id}_AND2x2_0
    set select_n spare_${id}_NAND2x1_0
    foreach name [list $select $select_n] {
        if {[dict exists $taken $name]} { error "$name is taken twice" }
        dict set taken $name 1
    }
    lappend roles select_$id $select select_n_$id $select_n
}

set table [open $::env(TABLE) w]
puts $table "# Spares of the chroma-bypass change, role and instance"
puts $table "# Generated from the routed base by flow/chroma_spares.tcl (make chroma-spare-table)"
foreach {role name} $roles { puts $table "$role $name" }
foreach {id bits} $groups { puts $table "# island $id: tdata bits [join $bits {, }]" }
close $table
puts "roles: [expr {[llength $roles] / 2}], select groups: [dict size $groups]"
