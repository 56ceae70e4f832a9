# Square-division change on the routed derivative, in metal and vias alone
# Every gate of the change is a spare that the derivative already holds. Pins are only reconnected, and only
# the nets whose pins change are routed again: no cell is added, removed, moved or resized, fill included.
set base $::env(BASE)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

read_db $base/9_route.odb
set fast_corner 1
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] spare_change.tcl]
source [file join [file dirname [info script]] split_seams.tcl]
source [file join [file dirname [info script]] levels.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set line_pixels $::env(LINE_PIXELS)
set seams [list \
    beat restart beat_stage\\\[6\\\] 12 [expr {$line_pixels / 4}] \
    line first_line line_stage\\\[4\\\] 13 [expr {$line_pixels * 9 / 32}]]
set flags [lmap flag {restart first_line} {get_pins "${unit_prefix}u_envelope.$flag\$_DFF_P_/D"}]

# Sign-off's parasitics of the derivative, for the slack before the change
read_spef -corner slow $::env(PARASITICS)/SS.spef
read_spef -corner fast $::env(PARASITICS)/FF.spef
set before [open $reports/split_before.txt w]
puts $before "Derivative, sign-off parasitics"
close $before
report_worst_slack -max -digits 1 >> $reports/split_before.txt
report_worst_slack -min -digits 1 >> $reports/split_before.txt
foreach flag $flags {
    report_checks -path_delay max -corner slow -to $flag -digits 1 -fields {cap slew} >> $reports/split_before.txt
    report_checks -path_delay min -corner fast -to $flag -digits 1 >> $reports/split_before.txt
}

# Spares of the change
set listing [read_spare_list $base/spares.txt]
set roles [read_roles $::env(SPARES) $listing]

global_route -start_incremental

# CONTROL bit 1: working bit, shadow and read-back
lassign [working_bit $unit_prefix 1 split] working_bit working_q
lassign [shadow_bit $unit_prefix $working_q split] shadow_bit shadow_q
read_back $unit_prefix 1 $working_q split

# Shadow's net
# Two spare BUFx4f repeat the shadow on its way from the register port to the envelope's compares.
set repeat_1 [take shadow_repeat_1]
connect $repeat_1 A $shadow_q
set repeat_2 [take shadow_repeat_2]
connect $repeat_2 A [output $repeat_1 split_shadow_repeat_1]
set split_shadow [output $repeat_2 split_shadow]

# Seam compares
# Each gate's inputs go to the pins that seam_masters names for its master; a pin left over stays on the
# island's tie-low cell.
foreach {name flag stage width value} $seams {
    set terms [seam_terms $unit_prefix $flag $stage $width $value]
    set old [dict get $terms old]
    set outputs {}
    foreach node [seam_tree $name $terms] {
        lassign $node role function inputs
        set inst [take_tied $role]
        set master [[$inst getMaster] getName]
        set pins ""
        foreach {prefix master_pins} [dict get $seam_masters $function] {
            if {[string match ${prefix}_* $master]} { set pins $master_pins }
        }
        if {$pins eq ""} { error "$role is a $master, which can't serve as $function" }
        foreach pin $pins input $inputs {
            switch -- [lindex $input 0] {
                qn { set net [dict get $terms qn [lindex $input 1]] }
                tap {
                    set net [$block findNet [lindex $input 1]]
                    if {$net eq "NULL"} { error "no decode term [lindex $input 1]" }
                }
                node { set net [dict get $outputs [lindex $input 1]] }
                shadow { set net $split_shadow }
                old { set net $old }
                default { error "$role has an unknown input $input" }
            }
            connect $inst $pin $net
        }
        dict set outputs $role [output $inst split_$role]
    }
    connect [dict get $terms flop] D [dict get $outputs ${name}_seam]
    puts "$name seam: [expr {[llength [seam_tree $name $terms]]}] gates into [[dict get $terms flop] getName]"
}

route_changed $reports split

write_db $build/9_route.odb
write_def $build/9_route.def

# The spare flops were on the chains from the start, so the derivative's chain listing holds.
file copy -force $base/scan_chains.txt $build/scan_chains.txt

record_spares $reports split

# Timing on extracted wires
set_extraction_rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_parasitics -for_timing
set after [open $reports/split_after.txt w]
puts $after "Revision, extracted in the change"
close $after
report_worst_slack -max -digits 1 >> $reports/split_after.txt
report_worst_slack -min -digits 1 >> $reports/split_after.txt
foreach flag $flags {
    report_checks -path_delay max -corner slow -to $flag -digits 1 -fields {cap slew} >> $reports/split_after.txt
    report_checks -path_delay min -corner fast -to $flag -digits 1 >> $reports/split_after.txt
}
set used_cells [get_cells [lmap {role inst} $roles {$inst getName}]]
report_checks -path_delay max -corner slow -through [get_pins -of_objects $used_cells] -group_path_count 6 -digits 1 \
    >> $reports/split_after.txt
report_checks -path_delay min -corner fast -through [get_pins -of_objects $used_cells] -group_path_count 6 -digits 1 \
    >> $reports/split_after.txt
