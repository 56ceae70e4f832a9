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
source [file join [file dirname [info script]] spare_list.tcl]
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

# Lookups
proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is unconnected" }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The first driver that is not a buffer, since hold repair may have put delay cells in front of a flop
proc logic_driver {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return $driver }
        set net [pin_net $driver A]
    }
    return ""
}

# The flop and the parity of the buffers and inverters between a net and the QN that drives it, or nothing
proc source_flop {net} {
    set parity 0
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} { return [list $driver $parity] }
        if {[string match INV* $master]} {
            set parity [expr {!$parity}]
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return ""
        }
        set net [pin_net $driver A]
    }
    return ""
}

# An input port's value behind its input buffer
proc port_signal {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set loads [[$bterm getNet] getITerms]
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [$master getName]]} { error "port $name has no input buffer" }
    return [pin_net [[lindex $loads 0] getInst] Y]
}

# Spares of the change
set listing [read_spare_list $base/spares.txt]
set roles {}
set handle [open $::env(SPARES)]
foreach line [split [read $handle] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string match #* [lindex $words 0]]} continue
    lassign $words role name
    if {![dict exists $listing spares $name]} { error "$name is no spare of the base" }
    dict set roles $role [instance $name]
}
close $handle

set touched {}
proc touch {net} {
    global touched
    if {[lsearch -exact $touched $net] < 0} { lappend touched $net }
}

# A spare is taken off its tie cell, pin by pin as it is used
proc take {role} {
    set inst [dict get $::roles $role]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_*_tie [$net getName]]} {
            $net setDoNotTouch 0
            $iterm disconnect
            touch $net
        }
    }
    return $inst
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[[$inst getMaster] getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc output {inst name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "net $name exists" }
    connect $inst Y $net
    return $net
}

global_route -start_incremental

# Working bit
# control_working's next state is an AO33 of load (two terms and csr_wdata[0]) and hold (two terms and Q).
# The spare takes the same terms with csr_wdata[2] and its own Q, the hold as an AND2 into an AO32.
set control_working [instance {u_regport.control_working$_DFFE_PP_}]
set next_gate [logic_driver [pin_net $control_working D]]
if {![string match AO33x* [[$next_gate getMaster] getName]]} { error "control_working is fed by [[$next_gate getMaster] getName]" }
set write_data_0 [port_signal {csr_wdata[0]}]
if {[pin_net $next_gate A3] ne $write_data_0} { error "control_working's load term does not end in csr_wdata\[0\]" }
set hold_terms {}
foreach pin {B1 B2 B3} {
    set source [source_flop [pin_net $next_gate $pin]]
    if {[lindex $source 0] eq $control_working} {
        if {[lindex $source 1] != 1} { error "control_working's hold term reads QN" }
    } else {
        lappend hold_terms [pin_net $next_gate $pin]
    }
}
if {[llength $hold_terms] != 2} { error "control_working's hold term has no Q input" }

set working_bit [take working_bit]
set working_q [output [take working_q] chroma_working_q]
connect [dict get $roles working_q] A [pin_net $working_bit QN]
set working_hold [take working_hold]
connect $working_hold A [lindex $hold_terms 0]
connect $working_hold B [lindex $hold_terms 1]
set hold [output $working_hold chroma_working_hold]
set working_next [take working_next]
connect $working_next A1 [pin_net $next_gate A1]
connect $working_next A2 [pin_net $next_gate A2]
connect $working_next A3 [port_signal {csr_wdata[2]}]
connect $working_next B1 $hold
connect $working_next B2 $working_q
connect $working_bit D [output $working_next chroma_working_next]

# Shadow bit
# control_shadow's next state is an AO32: hold (not loading, not in reset, Q) or load (working bit).
set control_shadow [instance {u_regport.control_shadow$_DFFE_PP_}]
set shadow_gate [logic_driver [pin_net $control_shadow D]]
if {![string match AO32x* [[$shadow_gate getMaster] getName]]} { error "control_shadow is fed by [[$shadow_gate getMaster] getName]" }
set shadow_bit [take shadow_bit]
set shadow_q [output [take shadow_q] chroma_shadow_q]
connect [dict get $roles shadow_q] A [pin_net $shadow_bit QN]
set shadow_next [take shadow_next]
set mapped 0
foreach pin {A1 A2 A3 B1 B2} {
    set net [pin_net $shadow_gate $pin]
    set source [source_flop $net]
    if {[lindex $source 0] eq $control_shadow} {
        if {[lindex $source 1] != 1} { error "control_shadow's hold term reads QN" }
        set net $shadow_q
        incr mapped
    } elseif {[lindex $source 0] eq $control_working} {
        if {[lindex $source 1] != 1} { error "control_shadow's load term reads QN" }
        set net $working_q
        incr mapped
    }
    connect $shadow_next $pin $net
}
if {$mapped != 2} { error "control_shadow's next state reads $mapped of its own and the working bit, not 2" }
connect $shadow_bit D [output $shadow_next chroma_shadow_next]

# Read-back
# Bit 2 of a CONTROL read is 0 in the base, so the new term is or-ed in at the read data flop's D. The
# access and the CONTROL decode are the nets that bit 0's read term and hold term use.
set read_flop [instance {u_regport.csr_rdata\[2\]$_DFFE_PP_}]
set control_address ""
foreach iterm [[pin_net $control_working QN] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match INV* [[$inst getMaster] getName]]} continue
    foreach load [[pin_net $inst Y] getITerms] {
        set gate [$load getInst]
        if {[$load isInputSignal] && [string match NAND2* [[$gate getMaster] getName]]} {
            set other [expr {[[$load getMTerm] getName] eq "A" ? "B" : "A"}]
            set control_address [pin_net $gate $other]
        }
    }
}
if {$control_address eq "" || $control_address ni [list [pin_net $next_gate A1] [pin_net $next_gate A2]]} {
    error "no CONTROL decode shared by bit 0's read term and its load"
}
# The hold term is an AND2 ahead of the D gate, or the two-input term of the D gate itself when that is an
# AO32, as synthesis gives it since the SRAM clock gates went in.
set access ""
set read_gate [logic_driver [pin_net $read_flop D]]
set terms {}
if {[string match AO32x* [[$read_gate getMaster] getName]]} { lappend terms [list $read_gate B1 B2] }
foreach iterm [$read_gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set gate [driver_of [$iterm getNet]]
    if {$gate ne "" && [string match AND2* [[$gate getMaster] getName]]} { lappend terms [list $gate A B] }
}
foreach term $terms {
    lassign $term gate first second
    foreach pin [list $first $second] other [list $second $first] {
        set source [source_flop [pin_net $gate $pin]]
        if {[lindex $source 0] ne $read_flop} continue
        set inverter [driver_of [pin_net $gate $other]]
        if {$inverter ne "" && [string match INV* [[$inverter getMaster] getName]]} { set access [pin_net $inverter A] }
    }
}
if {$access eq ""} { error "no access net found in the hold term of csr_rdata\[2\]" }
set old_next [pin_net $read_flop D]
set read_next [take read_next]
connect $read_next A1 $access
connect $read_next A2 $control_address
connect $read_next A3 $working_q
connect $read_next B1 $old_next
connect $read_next B2 $old_next
connect $read_flop D [output $read_next chroma_read_next]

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

# Used spares and the tie nets stay dont_touch.
foreach {role inst} $roles { $inst setDoNotTouch 1 }
foreach net $touched {
    if {[string match spare_*_tie [$net getName]]} { $net setDoNotTouch 1 }
}

# Routing
# The wires of every net whose pins changed are removed and routed again. Cells stay as they are, fill too.
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $reports/chroma_route_drc.rpt -verbose 1
check_antennas -report_file $reports/chroma_antennas.txt
check_placement -verbose

# The base's spares stand as inserted, the used ones included.
set spare_problems [spare_changes $block $listing]
foreach problem $spare_problems { puts "spare check: $problem" }
if {[llength $spare_problems]} { error "[llength $spare_problems] spares missing or changed" }

write_db $build/9_route.odb
write_def $build/9_route.def

# Record: each used spare, its island, and its distance from the logic it joins
set summary [open $reports/spares_used.txt w]
puts $summary "# role instance master island distance_um joined"
foreach {role inst} $roles {
    set name [$inst getName]
    set island [dict get $listing spares $name island]
    lassign [$inst getLocation] x y
    set nearest 1e12
    set joined ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [string match spare_* [$neighbour getName]]} continue
            lassign [$neighbour getLocation] nx ny
            set distance [expr {abs($nx - $x) + abs($ny - $y)}]
            if {$distance < $nearest} { set nearest $distance; set joined [$neighbour getName] }
        }
    }
    puts $summary [format "%s %s %s %s %.1f %s" $role $name [[$inst getMaster] getName] $island \
        [expr {double($nearest) / $units}] $joined]
}
close $summary
set file [open $reports/chroma_nets.txt w]
puts $file "nets rerouted: [llength $touched]"
foreach net $touched { puts $file [$net getName] }
close $file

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
