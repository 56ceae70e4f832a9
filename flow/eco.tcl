# Split-quadrant ECO on the routed base
# The changed cones are small and known from the RTL patch, so they are built here as gates around the
# registers whose names synthesis keeps. The patched RTL's own netlist is the reference that the result is
# proved against. Only new cells move, and only the nets whose pins change are routed again.
set base $::env(BASE)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

read_db $base/9_route.odb
set fast_corner 1
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
set db [ord::get_db]
set block [ord::get_db_block]

# Sign-off's parasitics of the base, for the slack before the change
read_spef -corner slow $::env(PARASITICS)/SS.spef
read_spef -corner fast $::env(PARASITICS)/FF.spef
set loop_pins [get_pins {u_envelope.u_m*_loop.*_envelope*/D}]
set restart_pins [get_pins {u_envelope.restart$_DFF_P_/QN u_envelope.first_line$_DFF_P_/QN}]
set before [open $reports/eco_before.txt w]
puts $before "Base, sign-off parasitics"
close $before
report_worst_slack -max -digits 1 >> $reports/eco_before.txt
report_worst_slack -min -digits 1 >> $reports/eco_before.txt
report_checks -path_delay max -corner slow -to $loop_pins -group_path_count 4 -digits 1 >> $reports/eco_before.txt
report_checks -path_delay max -corner slow -through $restart_pins -group_path_count 4 -digits 1 >> $reports/eco_before.txt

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
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# An input port's value as the logic sees it, behind its input buffer (a hold buffer for some ports)
proc port_signal {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set loads [[$bterm getNet] getITerms]
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [$master getName]]} { error "port $name has no input buffer" }
    return [pin_net [[lindex $loads 0] getInst] Y]
}

# New cells and nets
set added {}
set touched {}

proc touch {net} {
    global touched
    if {[lsearch -exact $touched $net] < 0} { lappend touched $net }
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "net $name exists" }
    touch $net
    return $net
}

proc new_cell {master name near} {
    global added
    set library_cell [[ord::get_db] findMaster $master]
    if {$library_cell eq "NULL"} { error "no cell $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $library_cell $name]
    if {$inst eq "NULL"} { error "instance $name exists" }
    lassign [$near getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
    return $inst
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[[$inst getMaster] getName] has no pin $pin" }
    $iterm connect $net
    touch $net
}

# A gate at the place of the cell it feeds, with its output on a new net
proc gate {master name near inputs} {
    set inst [new_cell $master $name $near]
    foreach {pin net} $inputs { connect $inst $pin $net }
    set output [new_net ${name}_y]
    connect $inst Y $output
    return $output
}

# Copies of the cells in a register's next-state logic that depend on one of the nets in the map, each
# input taken from the map where it has an entry. Shared copies serve every cone that is cloned with the
# same map.
proc clone_cone {target map_name prefix} {
    upvar #0 $map_name map
    set cone {}
    set frontier [list [pin_net $target D]]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $cone $inst] >= 0} continue
        lappend cone $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend frontier [$iterm getNet] }
        }
    }

    # Drivers come before loads, since the cone was collected from the register back.
    foreach inst [lreverse $cone] {
        set depends 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [dict exists $map [$iterm getNet]]} { set depends 1 }
        }
        if {!$depends} continue
        set net [pin_net $inst Y]
        if {[dict exists $map $net]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set source [$iterm getNet]
            if {[dict exists $map $source]} { set source [dict get $map $source] }
            lappend inputs [[$iterm getMTerm] getName] $source
        }
        dict set map $net [gate [[$inst getMaster] getName] ${prefix}_[llength $::added] $target $inputs]
    }
    set next [pin_net $target D]
    if {![dict exists $map $next]} { error "[$target getName]: no cloned next state" }
    return [dict get $map $next]
}

# A flop beside a reference flop, on its clock leaf and scan enable
proc new_flop {name reference} {
    set flop [new_cell [[$reference getMaster] getName] $name $reference]
    connect $flop CLK [pin_net $reference CLK]
    connect $flop SE [pin_net $reference SE]
    set output [new_net ${name}_qn]
    connect $flop QN $output
    return $flop
}

# Fill comes out and the global routes follow every edit from here on.
remove_fillers
global_route -start_incremental

# CONTROL bit 1 and its shadow
# Each copies the next-state logic of bit 0, with the write data, the working bit and the shadow bit of
# bit 1 in place of bit 0's.
set control_working [instance {u_regport.control_working$_DFFE_PP_}]
set control_shadow [instance {u_regport.control_shadow$_DFFE_PP_}]
set split_working [new_flop {u_regport.split_working$_DFFE_PP_} $control_working]
set split_shadow [new_flop {u_regport.split_shadow$_DFFE_PP_} $control_shadow]

set write_data_0 [port_signal {csr_wdata[0]}]
set write_data_1 [port_signal {csr_wdata[1]}]
set split_map [dict create \
    $write_data_0 $write_data_1 \
    [pin_net $control_working QN] [pin_net $split_working QN] \
    [pin_net $control_shadow QN] [pin_net $split_shadow QN]]
connect $split_working D [clone_cone $control_working split_map eco_split_working]
connect $split_shadow D [clone_cone $control_shadow split_map eco_split_shadow]
if {[dict size $split_map] < 6} { error "the write data or a bit 0 register reaches no cloned cell" }
set split_n [pin_net $split_shadow QN]

# Seam decode
# Each register of the beat and line numbers is read from its inverted output, so a bit that must be 1 is
# a 0 there. The decode and one OR term sit in front of the registered restart flags.
proc stage_bit {name bit} {
    return [pin_net [instance "u_envelope.${name}\\\[$bit\\\]\$_DFF_P_"] QN]
}

proc or_into {flop name term} {
    set old [pin_net $flop D]
    [$flop findITerm D] disconnect
    touch $old
    set next [gate OR2x2_ASAP7_75t_R ${name}_or $flop [list A $old B $term]]
    connect $flop D $next
}

# beat 1920 = 0111 1000 0000
set restart [instance {u_envelope.restart$_DFF_P_}]
proc beat {bit} { return [stage_bit {beat_stage\[6\]} $bit] }
set low_a [gate AND4x1_ASAP7_75t_R eco_beat_low_a $restart [list A [beat 6] B [beat 5] C [beat 4] D [beat 3]]]
set low_b [gate AND4x1_ASAP7_75t_R eco_beat_low_b $restart [list A [beat 2] B [beat 1] C [beat 0] D [beat 11]]]
set high_n [gate OR4x1_ASAP7_75t_R eco_beat_high $restart [list A [beat 10] B [beat 9] C [beat 8] D [beat 7]]]
set low_n [gate NAND2x1_ASAP7_75t_R eco_beat_low $restart [list A $low_a B $low_b]]
set seam [gate NOR3x1_ASAP7_75t_R eco_beat_seam $restart [list A $low_n B $high_n C $split_n]]
or_into $restart eco_restart $seam

# line 2160 = 0 1000 0111 0000
set first_line [instance {u_envelope.first_line$_DFF_P_}]
proc line {bit} { return [stage_bit {line_stage\[4\]} $bit] }
set low_a [gate AND5x1_ASAP7_75t_R eco_line_low_a $first_line [list A [line 12] B [line 10] C [line 9] D [line 8] E [line 7]]]
set low_b [gate AND4x1_ASAP7_75t_R eco_line_low_b $first_line [list A [line 3] B [line 2] C [line 1] D [line 0]]]
set high_n [gate OR4x1_ASAP7_75t_R eco_line_high $first_line [list A [line 11] B [line 6] C [line 5] D [line 4]]]
set low_n [gate NAND2x1_ASAP7_75t_R eco_line_low $first_line [list A $low_a B $low_b]]
set seam [gate NOR3x1_ASAP7_75t_R eco_line_seam $first_line [list A $low_n B $high_n C $split_n]]
or_into $first_line eco_first_line $seam

# CONTROL read-back of bit 1
# The read register loads on an access, a request not yet acknowledged and no reset (scan_mode holds the
# reset inactive). Bit 1 of every other CONTROL read term is 0, so one AND-OR adds the working bit.
set read_bit [instance {u_regport.csr_rdata\[1\]$_DFFE_PP_}]
proc address {bit} { return [port_signal "csr_addr\[$bit\]"] }
set acknowledge_n [pin_net [instance {u_regport.acknowledge$_SDFF_PP0_}] QN]
set reset_held_n [pin_net [instance {u_cfg_reset_sync.second_stage$_DFF_P_}] QN]
set address_high [gate OR4x1_ASAP7_75t_R eco_read_high $read_bit [list A [address 7] B [address 6] C [address 5] D [address 4]]]
set address_low [gate OR3x1_ASAP7_75t_R eco_read_low $read_bit [list A [address 3] B [address 2] C [address 1]]]
set control_address [gate NOR2x1_ASAP7_75t_R eco_read_control $read_bit [list A $address_high B $address_low]]
set reset_held [gate INVx1_ASAP7_75t_R eco_read_reset_held $read_bit [list A $reset_held_n]]
set reset_free [gate OR2x2_ASAP7_75t_R eco_read_reset_free $read_bit [list A $reset_held B [port_signal scan_mode]]]
set split_bit [gate INVx1_ASAP7_75t_R eco_read_split $read_bit [list A [pin_net $split_working QN]]]
set access [gate AND5x1_ASAP7_75t_R eco_read_access $read_bit \
    [list A [port_signal csr_req] B $acknowledge_n C $reset_free D [address 0] E $split_bit]]
set old [pin_net $read_bit D]
[$read_bit findITerm D] disconnect
set next [gate AO21x1_ASAP7_75t_R eco_read_or $read_bit [list A1 $access A2 $control_address B $old]]
connect $read_bit D $next

# Scan
# Each new flop follows its reference flop in that flop's chain.
set chains {}
set listing [open $::env(CHAINS)]
while {[gets $listing line] >= 0} {
    if {![regexp {^(\d+) (\S+)$} $line -> chain name]} { error "unread chain line: $line" }
    dict lappend chains $chain $name
}
close $listing

proc join_chain {flop reference} {
    global chains
    dict for {chain names} $chains {
        set index [lsearch -exact $names [$reference getName]]
        if {$index < 0} continue
        set protected ""
        if {$index + 1 < [llength $names]} {
            set following [instance [lindex $names [expr {$index + 1}]]]
            # A spare flop keeps dont_touch; it is lifted only while its scan input is moved.
            if {[$following isDoNotTouch]} { set protected $following; $following setDoNotTouch 0 }
            set next [$following findITerm SI]
            set into [$next getNet]
            $next disconnect
        } else {
            set next [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
            set into [$next getNet]
            $next disconnect
        }
        connect $flop SI $into
        set output [pin_net $flop QN]
        $next connect $output
        touch $output
        if {$protected ne ""} { $protected setDoNotTouch 1 }
        dict set chains $chain [linsert $names [expr {$index + 1}] [$flop getName]]
        return $chain
    }
    error "[$reference getName] is in no chain"
}

join_chain $split_working $control_working
join_chain $split_shadow $control_shadow

set listing [open $build/scan_chains.txt w]
dict for {chain names} $chains {
    foreach name $names { puts $listing "$chain $name" }
}
close $listing

# Placement
# Every old cell is locked, and the new ones are legalized into the gaps near their loads.
set old_cells {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend old_cells [list $inst [$inst getLocation]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach entry $old_cells {
    lassign $entry inst location
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location} { error "[$inst getName] moved" }
}
check_placement -verbose

# Routing
# The wires of every net whose pins changed are removed and routed again. A clock leaf that gains a flop is
# among them, while its buffers stay where they are.
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.txt

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

write_db $build/9_route.odb
write_def $build/9_route.def

set summary [open $reports/eco_cells.txt w]
puts $summary "cells added: [llength $added]"
puts $summary "nets rerouted: [llength $touched]"
foreach inst $added {
    puts $summary "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $summary

# Timing on extracted wires
# The constraints are read again, since their lists of shadow registers now hold the new one.
read_sdc $::env(SDC)
set_extraction_rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_parasitics -for_timing
set after [open $reports/eco_after.txt w]
puts $after "Revision, extracted in the ECO, slow corner"
close $after
report_worst_slack -max -digits 1 >> $reports/eco_after.txt
report_worst_slack -min -digits 1 >> $reports/eco_after.txt
report_checks -path_delay max -corner slow -to $loop_pins -group_path_count 4 -digits 1 >> $reports/eco_after.txt
report_checks -path_delay max -corner slow -through $restart_pins -group_path_count 4 -digits 1 >> $reports/eco_after.txt
set new_cells [get_cells [lmap inst $added {$inst getName}]]
report_checks -path_delay max -corner slow -through [get_pins -of_objects $new_cells] -group_path_count 4 -digits 1 \
    >> $reports/eco_after.txt
report_checks -path_delay min -corner fast -through [get_pins -of_objects $new_cells] -group_path_count 4 -digits 1 \
    >> $reports/eco_after.txt
