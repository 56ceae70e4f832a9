# Steps of a change on spare cells, shared by the metal-only revisions
# A change reads the routed layout and its spare listing, takes spares by role from its spare table, rewires
# them and routes again only the nets whose pins changed. No cell is added, removed, moved or resized.
source [file join [file dirname [info script]] spare_list.tcl]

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

# Ports and registers that a net's combinational cone reads
proc cone_leaves {net {depth 0}} {
    if {$depth > 12} { return [list deep] }
    set driver [driver_of $net]
    if {$driver eq ""} { return [lmap bterm [$net getBTerms] {$bterm getName}] }
    if {[[$driver getMaster] isSequential]} { return [list [$driver getName]] }
    set leaves {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend leaves {*}[cone_leaves [$iterm getNet] [expr {$depth + 1}]]
        }
    }
    return $leaves
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Spare table
# Lines of ROLE NAME, each NAME a spare of the listing; comments start with #.
proc read_roles {path listing} {
    set roles {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words] || [string match #* [lindex $words 0]]} continue
        lassign $words role name
        if {![dict exists $listing spares $name]} { close $handle; error "$name is no spare of the layout" }
        dict set roles $role [instance $name]
    }
    close $handle
    return $roles
}

# Nearest untaken spare whose name matches one of the patterns, to a point
proc nearest {patterns point} {
    global listing taken
    lassign $point x y
    set best ""
    set best_distance 1e12
    dict for {name spare} [dict get $listing spares] {
        if {[dict exists $taken $name]} continue
        set match 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set match 1 } }
        if {!$match} continue
        set distance [expr {abs([dict get $spare x] - $x) + abs([dict get $spare y] - $y)}]
        if {$distance < $best_distance} { set best $name; set best_distance $distance }
    }
    if {$best eq ""} { error "no free spare matches $patterns" }
    dict set taken $best 1
    return $best
}

# Rewiring
set touched {}
proc touch {net} {
    global touched
    if {[lsearch -exact $touched $net] < 0} { lappend touched $net }
}

# A spare is taken off its tie cell on every input at once.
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

# A spare that serves as a smaller gate keeps its unused inputs on the tie cell, which holds them low.
proc take_tied {role} {
    set inst [dict get $::roles $role]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_*_tie [$net getName]]} { $net setDoNotTouch 0 }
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

# Working bit
# control_working's next state is an AO33 of load (two terms and csr_wdata[0]) and hold (two terms and Q).
# The spare takes the same terms with the new bit's write data and its own Q, the hold as an AND2 into an
# AO32. Returns the spare flop and its Q net.
proc working_bit {prefix bit name} {
    global roles control_working next_gate
    set control_working [instance "${prefix}u_regport.control_working\$_DFFE_PP_"]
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
    set working_q [output [take working_q] ${name}_working_q]
    connect [dict get $roles working_q] A [pin_net $working_bit QN]
    set working_hold [take working_hold]
    connect $working_hold A [lindex $hold_terms 0]
    connect $working_hold B [lindex $hold_terms 1]
    set hold [output $working_hold ${name}_working_hold]
    set working_next [take working_next]
    connect $working_next A1 [pin_net $next_gate A1]
    connect $working_next A2 [pin_net $next_gate A2]
    connect $working_next A3 [port_signal "csr_wdata\[$bit\]"]
    connect $working_next B1 $hold
    connect $working_next B2 $working_q
    connect $working_bit D [output $working_next ${name}_working_next]
    return [list $working_bit $working_q]
}

# Shadow bit
# control_shadow's next state is an AO32: hold (not loading, not in reset, Q) or load (working bit). Returns
# the spare flop and its Q net.
proc shadow_bit {prefix working_q name} {
    global roles control_working control_shadow
    set control_shadow [instance "${prefix}u_regport.control_shadow\$_DFFE_PP_"]
    set shadow_gate [logic_driver [pin_net $control_shadow D]]
    if {![string match AO32x* [[$shadow_gate getMaster] getName]]} { error "control_shadow is fed by [[$shadow_gate getMaster] getName]" }
    set shadow_bit [take shadow_bit]
    set shadow_q [output [take shadow_q] ${name}_shadow_q]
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
    connect $shadow_bit D [output $shadow_next ${name}_shadow_next]
    return [list $shadow_bit $shadow_q]
}

# Read-back
# The new bit of a CONTROL read is 0 before the change, so the new term is or-ed in at the read data flop's
# D. The access and the CONTROL decode are the nets that bit 0's read term and hold term use.
proc read_back {prefix bit working_q name} {
    global control_working next_gate
    set read_flop [instance "${prefix}u_regport.csr_rdata\\\[$bit\\\]\$_DFFE_PP_"]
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
    # Where bit 0's read term reads QN straight into a complex gate, the decode is the load term's input
    # whose cone reads nothing but the address port.
    if {$control_address eq ""} {
        foreach pin {A1 A2} {
            set net [pin_net $next_gate $pin]
            set leaves [lsort -unique [cone_leaves $net]]
            if {[llength $leaves] && [llength [lsearch -all -inline -not -glob $leaves {csr_addr\[*\]}]] == 0} {
                set control_address $net
            }
        }
    }
    if {$control_address eq "" || $control_address ni [list [pin_net $next_gate A1] [pin_net $next_gate A2]]} {
        error "no CONTROL decode shared by bit 0's read term and its load"
    }
    # The hold term is an AND2 ahead of the D gate, or the two-input term of the D gate itself when that is
    # an AO32 (the base since the SRAM clock gates went in) or an AO332 (the derivative).
    set access ""
    set read_gate [logic_driver [pin_net $read_flop D]]
    set terms {}
    if {[string match AO32x* [[$read_gate getMaster] getName]]} { lappend terms [list $read_gate B1 B2] }
    if {[string match AO332x* [[$read_gate getMaster] getName]]} { lappend terms [list $read_gate C1 C2] }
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
    if {$access eq ""} { error "no access net found in the hold term of csr_rdata\[$bit\]" }
    set old_next [pin_net $read_flop D]
    set read_next [take read_next]
    connect $read_next A1 $access
    connect $read_next A2 $control_address
    connect $read_next A3 $working_q
    connect $read_next B1 $old_next
    connect $read_next B2 $old_next
    connect $read_flop D [output $read_next ${name}_read_next]
}

# Routing
# The wires of every net whose pins changed are removed and routed again. Cells stay as they are, fill too.
# Used spares and the tie nets stay dont_touch.
proc route_changed {reports name} {
    global roles touched listing
    foreach {role inst} $roles { $inst setDoNotTouch 1 }
    foreach net $touched {
        if {[string match spare_*_tie [$net getName]]} { $net setDoNotTouch 1 }
    }
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/${name}_route_drc.rpt -verbose 1
    check_antennas -report_file $reports/${name}_antennas.txt
    check_placement -verbose

    # The layout's spares stand as inserted, the used ones included.
    set spare_problems [spare_changes [ord::get_db_block] $listing]
    foreach problem $spare_problems { puts "spare check: $problem" }
    if {[llength $spare_problems]} { error "[llength $spare_problems] spares missing or changed" }
}

# Record: each used spare, its island, and its distance from the logic it joins
proc record_spares {reports name} {
    global roles touched listing
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set summary [open $reports/spares_used.txt w]
    puts $summary "# role instance master island distance_um joined"
    foreach {role inst} $roles {
        set spare [$inst getName]
        set island [dict get $listing spares $spare island]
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
        # A gate inside a compare joins only other spares.
        set distance [expr {$joined eq "" ? "-" : [format %.1f [expr {double($nearest) / $units}]]}]
        puts $summary [format "%s %s %s %s %s %s" $role $spare [[$inst getMaster] getName] $island $distance $joined]
    }
    close $summary
    set file [open $reports/${name}_nets.txt w]
    puts $file "nets rerouted: [llength $touched]"
    foreach net $touched { puts $file [$net getName] }
    close $file
}
