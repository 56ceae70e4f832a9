# Seam compares of a square-division change: their terms in the routed netlist, and the tree of spare gates
# that forms each
# A compare is the AND of the shadow and of every stage bit in the polarity that the seam needs, or-ed into
# the flag's old D (the zero decode). Stage bits are read from QN: a bit that must be 0 gives a true term
# as it stands, and a bit that must be 1 goes through a NOR2 (the first pair) or an inverter. A partial
# term of the zero decode whose bits must all be 0 at the seam is tapped in place of its bits.

# Stage bits under a partial term of the zero decode, or nothing where a gate below it reads anything else
proc decode_bits {parts gate} {
    set part [dict get $parts $gate]
    if {![dict get $part pure]} { return "" }
    set bits [dict get $part bits]
    foreach inner [dict get $part inner] {
        set more [decode_bits $parts $inner]
        if {$more eq ""} { return "" }
        lappend bits {*}$more
    }
    return [lsort -integer $bits]
}

# Terms of one compare: the flag flop, its old D, the QN net of each stage bit, and the taps
proc seam_terms {prefix flag stage width value} {
    set flop [instance "${prefix}u_envelope.${flag}\$_DFF_P_"]
    set old [pin_net $flop D]
    set qn {}
    set flops {}
    for {set bit 0} {$bit < $width} {incr bit} {
        set stage_flop [instance [format "${prefix}u_envelope.${stage}\\\[%d\\\]\$_DFF_P_" $bit]]
        dict set qn $bit [pin_net $stage_flop QN]
        dict set flops [$stage_flop getName] $bit
    }
    set zeros {}
    set ones {}
    for {set bit 0} {$bit < $width} {incr bit} {
        if {($value >> $bit) & 1} { lappend ones $bit } else { lappend zeros $bit }
    }

    # Partial terms of the zero decode: AND gates whose inputs are stage bits' QN or other such gates
    set gates {}
    set decode [logic_driver $old]
    if {$decode eq ""} { error "$flag has no zero decode" }
    set pending [list $decode]
    set parts {}
    while {[llength $pending]} {
        set gate [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {![regexp {^AND\d} [[$gate getMaster] getName]]} continue
        set bits {}
        set pure 1
        set inner {}
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal]} continue
            set driver [driver_of [$iterm getNet]]
            if {$driver eq ""} { set pure 0; continue }
            if {[dict exists $flops [$driver getName]] && [$iterm getNet] eq [pin_net $driver QN]} {
                lappend bits [dict get $flops [$driver getName]]
            } elseif {[regexp {^AND\d} [[$driver getMaster] getName]]} {
                lappend inner $driver
            } else {
                set pure 0
            }
        }
        lappend pending {*}$inner
        dict set parts $gate [dict create bits $bits inner $inner pure $pure]
    }
    set taps {}
    set tapped {}
    set candidates {}
    dict for {gate part} $parts {
        set bits [decode_bits $parts $gate]
        if {[llength $bits] < 2 || $gate eq $decode} continue
        set inside 1
        foreach bit $bits { if {$bit ni $zeros} { set inside 0 } }
        if {$inside} { lappend candidates [list [llength $bits] [[pin_net $gate Y] getName] $bits] }
    }
    foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
        lassign $candidate - net bits
        set free 1
        foreach bit $bits { if {$bit in $tapped} { set free 0 } }
        if {!$free} continue
        lappend taps $net $bits
        lappend tapped {*}$bits
    }
    dict create flop $flop old $old qn $qn zeros $zeros ones $ones taps $taps tapped $tapped
}

# Gates of one compare, in order: role, function, inputs and level. An input is {qn BIT}, {tap NET},
# {node ROLE}, shadow or old. The last gate is the AO32 that ands two terms with the shadow and ors the old D.
proc seam_tree {name terms} {
    set nodes {}
    set positives {}
    foreach {net bits} [dict get $terms taps] { lappend positives [list {tap} $net 0] }
    foreach bit [dict get $terms zeros] {
        if {$bit ni [dict get $terms tapped]} { lappend positives [list qn $bit 0] }
    }
    set ones [dict get $terms ones]
    if {[llength $ones] >= 2} {
        lassign $ones first second
        lappend nodes [list ${name}_ones nor2 [list [list qn $first] [list qn $second]] 1]
        lappend positives [list node ${name}_ones 1]
        set ones [lrange $ones 2 end]
    }
    foreach bit $ones {
        lappend nodes [list ${name}_one_$bit inv [list [list qn $bit]] 1]
        lappend positives [list node ${name}_one_$bit 1]
    }
    set count 0
    while {[llength $positives] > 2} {
        set next {}
        foreach {first second} $positives {
            if {$second eq ""} { lappend next $first; continue }
            set level [expr {max([lindex $first 2], [lindex $second 2]) + 1}]
            set role ${name}_and_$count
            incr count
            lappend nodes [list $role and2 [list [lrange $first 0 1] [lrange $second 0 1]] $level]
            lappend next [list node $role $level]
        }
        set positives $next
    }
    set level [expr {max([lindex $positives 0 2], [lindex $positives 1 2]) + 1}]
    lappend nodes [list ${name}_seam ao32 [list [lrange [lindex $positives 0] 0 1] [lrange [lindex $positives 1] 0 1] shadow old old] $level]
    return $nodes
}

# Spare masters for each function, with the pins that take the inputs; any other input stays on the tie cell
set seam_masters {
    and2 {AND2x2 {A B} AO22x1 {A1 A2} OA21x2 {A1 B} AO21x1 {A1 A2}}
    nor2 {NOR2x1 {A B}}
    inv {INVx2 {A}}
    ao32 {AO32x1 {A1 A2 A3 B1 B2}}
}
