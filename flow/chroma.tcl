# Chroma-bypass change on the routed base, in metal and vias alone
# Every gate of the change is a spare that the base already holds. Pins are only reconnected, and only the
# nets whose pins change are routed again: no cell is added, removed, moved or resized, fill included.
set base $::env(BASE)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

read_db $base/9_route.odb
set fast_corner 1
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] spare_change.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Sign-off's parasitics of the base, for the slack before the change
read_spef -corner slow $::env(PARASITICS)/SS.spef
read_spef -corner fast $::env(PARASITICS)/FF.spef
set before [open $reports/chroma_before.txt w]
puts $before "Base, sign-off parasitics"
close $before
report_worst_slack -max -digits 1 >> $reports/chroma_before.txt
report_worst_slack -min -digits 1 >> $reports/chroma_before.txt

# Spares of the change
set listing [read_spare_list $base/spares.txt]
set roles [read_roles $::env(SPARES) $listing]

global_route -start_incremental

# CONTROL bit 2: working bit, shadow and read-back
lassign [working_bit "" 2 chroma] working_bit working_q
lassign [shadow_bit "" $working_q chroma] shadow_bit shadow_q
read_back "" 2 $working_q chroma

# Chroma selects
# Each output register of tdata[47:24] is fed by a gate that reads ENABLE in both polarities. Those two pins
# move to ENABLE and not bypass, and its inverse, from the spares of the register's group.
set shadow_n [pin_net $shadow_bit QN]
set groups {}
foreach {role inst} $roles {
    if {[regexp {^select_(\d+)$} $role -> id]} { dict set groups $id select $inst }
    if {[regexp {^select_n_(\d+)$} $role -> id]} { dict set groups $id select_n $inst }
}
set moved 0
foreach line [split [read [set handle [open $::env(SPARES)]]][close $handle] \n] {
    if {![regexp {^# island (\d+): tdata bits (.*)$} $line -> id bits]} continue
    set select [take select_$id]
    set select_n [take select_n_$id]
    set enable_net ""
    set pins {}
    foreach bit [split [string map {" " ""} $bits] ,] {
        set flop [instance "u_gain.m_axis_tdata\\\[$bit\\\]\$_DFF_P_"]
        set mux [logic_driver [pin_net $flop D]]
        set found 0
        foreach iterm [$mux getITerms] {
            if {![$iterm isInputSignal]} continue
            set source [source_flop [$iterm getNet]]
            if {[lindex $source 0] ne $control_shadow} continue
            lappend pins [list $mux [[$iterm getMTerm] getName] [lindex $source 1]]
            if {[lindex $source 1] == 1 && $enable_net eq ""} { set enable_net [$iterm getNet] }
            incr found
        }
        if {$found != 2} { error "tdata\[$bit\]'s output gate reads ENABLE on $found pins, not 2" }
    }
    connect $select A $enable_net
    connect $select B $shadow_n
    connect $select_n A $enable_net
    connect $select_n B $shadow_n
    set select_net [output $select chroma_select_$id]
    set select_n_net [output $select_n chroma_select_n_$id]
    foreach pin $pins {
        lassign $pin mux name parity
        connect $mux $name [expr {$parity ? $select_net : $select_n_net}]
        incr moved
    }
}
if {$moved != 48} { error "$moved select pins moved, not 48" }

route_changed $reports chroma

write_db $build/9_route.odb
write_def $build/9_route.def

record_spares $reports chroma

# Timing on extracted wires
set_extraction_rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_parasitics -for_timing
set after [open $reports/chroma_after.txt w]
puts $after "Revision, extracted in the change"
close $after
report_worst_slack -max -digits 1 >> $reports/chroma_after.txt
report_worst_slack -min -digits 1 >> $reports/chroma_after.txt
set used_cells [get_cells [lmap {role inst} $roles {$inst getName}]]
report_checks -path_delay max -corner slow -through [get_pins -of_objects $used_cells] -group_path_count 6 -digits 1 \
    >> $reports/chroma_after.txt
report_checks -path_delay min -corner fast -through [get_pins -of_objects $used_cells] -group_path_count 6 -digits 1 \
    >> $reports/chroma_after.txt
