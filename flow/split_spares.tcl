# Spares for the square-division change on the derivative: the nearest free spare of each function to the
# logic that it joins
set base $::env(BASE)
read_db $base/9_route.odb
source [file join [file dirname [info script]] spare_change.tcl]
source [file join [file dirname [info script]] split_seams.tcl]
source [file join [file dirname [info script]] levels.tcl]
set block [ord::get_db_block]
set listing [read_spare_list $base/spares.txt]
set taken {}
set line_pixels $::env(LINE_PIXELS)

# CONTROL bit 1: working bit, shadow and read-back beside the register port
set working [centre [instance "${unit_prefix}u_regport.control_working\$_DFFE_PP_"]]
set shadow [centre [instance "${unit_prefix}u_regport.control_shadow\$_DFFE_PP_"]]
set read_bit [centre [instance "${unit_prefix}u_regport.csr_rdata\\\[1\\\]\$_DFFE_PP_"]]

set roles {}
lappend roles working_bit [nearest spare_*_cfg_flop_* $working]
lappend roles working_q [nearest spare_*_INVx2_* $working]
lappend roles working_hold [nearest spare_*_AND2x2_* $working]
lappend roles working_next [nearest spare_*_AO32x1 $working]
lappend roles shadow_bit [nearest spare_*_pix_flop $shadow]
lappend roles shadow_q [nearest spare_*_INVx2_* $shadow]
lappend roles shadow_next [nearest spare_*_AO32x1 $shadow]
lappend roles read_next [nearest spare_*_AO32x1 $read_bit]
set shadow_spare [centre [instance [dict get $roles shadow_bit]]]

# Seam compares
# Each gate is taken nearest to a point on the way from the stage flops (first level) to the flag (the last
# gate), so that the tree runs from the decoded bits towards the flop.
proc mean_centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

set comments {}
set finals {}
foreach {name flag stage width value} [list \
    beat restart beat_stage\\\[6\\\] 12 [expr {$line_pixels / 4}] \
    line first_line line_stage\\\[4\\\] 13 [expr {$line_pixels * 9 / 32}]] {
    set terms [seam_terms $unit_prefix $flag $stage $width $value]
    set nodes [seam_tree $name $terms]
    set stage_point [mean_centre [lmap {bit net} [dict get $terms qn] {driver_of $net}]]
    set flag_point [centre [dict get $terms flop]]
    set depth [lindex $nodes end 3]
    foreach node $nodes {
        lassign $node role function inputs level
        set share [expr {$depth > 1 ? double($level - 1) / ($depth - 1) : 1.0}]
        set point [list [expr {int([lindex $stage_point 0] + ([lindex $flag_point 0] - [lindex $stage_point 0]) * $share)}] \
            [expr {int([lindex $stage_point 1] + ([lindex $flag_point 1] - [lindex $stage_point 1]) * $share)}]]
        set patterns [lmap {master pins} [dict get $seam_masters $function] {string cat spare_*_ $master *}]
        lappend roles $role [nearest $patterns $point]
    }
    lappend finals [centre [instance [dict get $roles ${name}_seam]]]
    lappend comments "# $name: $flag at $value, ones [dict get $terms ones], taps [dict get $terms taps], [llength $nodes] gates"
}

# Shadow repeaters
# The shadow's net runs from the register port to both compares, so two spare BUFx4f repeat it at a third
# and two thirds of the way.
set end_point [list [expr {([lindex $finals 0 0] + [lindex $finals 1 0]) / 2}] [expr {([lindex $finals 0 1] + [lindex $finals 1 1]) / 2}]]
foreach share {1 2} {
    set point [list [expr {[lindex $shadow_spare 0] + ([lindex $end_point 0] - [lindex $shadow_spare 0]) * $share / 3}] \
        [expr {[lindex $shadow_spare 1] + ([lindex $end_point 1] - [lindex $shadow_spare 1]) * $share / 3}]]
    lappend roles shadow_repeat_$share [nearest spare_*_BUFx4f $point]
}

set table [open $::env(TABLE) w]
puts $table "# Spares of the square-division change, role and instance"
puts $table "# Generated from the routed derivative by flow/split_spares.tcl (make 4k-split-spare-table)"
foreach {role name} $roles { puts $table "$role $name" }
foreach comment $comments { puts $table $comment }
close $table
puts "roles: [expr {[llength $roles] / 2}]"
