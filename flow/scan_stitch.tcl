# Scan chains by location: 0 to 7 on pix_clk, 8 and 9 on cfg_clk
set build $::env(BUILD)
read_db $build/4_spares.odb
set block [ord::get_db_block]

# Clock port of a flop, traced back through clock gates and buffers
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set next ""
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set next [$iterm getNet]; break }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

set domains {pix_clk {} cfg_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} { error "scan flop [$inst getName] is clocked from '$port'" }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x $y]
}

# Ordering
# Each domain is cut into vertical stripes of equal count, one chain each. A chain climbs the west half of its
# stripe and comes back down the east half, in rows of 5 um, so it starts and ends near the south edge.
proc snake {flops rising} {
    set band 5000
    set rows {}
    foreach flop $flops { dict lappend rows [expr {[lindex $flop 2] / $band}] $flop }
    set order {}
    set keys [lsort -integer [dict keys $rows]]
    if {!$rising} { set keys [lreverse $keys] }
    set flip 0
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        if {$flip} { set row [lreverse $row] }
        lappend order {*}$row
        set flip [expr {!$flip}]
    }
    return $order
}

proc chains {flops count} {
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set result {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set stripe [lrange $flops $first $last]
        set half [expr {[llength $stripe] / 2}]
        set order [concat [snake [lrange $stripe 0 [expr {$half - 1}]] 1] [snake [lrange $stripe $half end] 0]]
        # A chain never ends on a synchronizer's first stage, whose input comes from the other clock.
        for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
            if {![string match *first_stage* [[lindex $order $tail 0] getName]]} break
        }
        if {$tail < 0} { error "chain $chain holds only first stages" }
        set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
        lappend result $order
    }
    return $result
}

set plan [concat [chains [dict get $domains pix_clk] 8] [chains [dict get $domains cfg_clk] 2]]

# Stitching
# scan_out is tied low in the netlist, so its driver is removed before the last flop takes the port.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    return $bterm
}

set listing [open $build/scan_chains.txt w]
set chain 0
foreach order $plan {
    set scan_in [port_net "scan_in\[$chain\]"]
    set scan_out [port_net "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $previous
        }
        puts $listing "$chain [$inst getName]"
    }

    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    while {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
        set driver ""
        foreach iterm [$tied getITerms] { set driver [$iterm getInst] }
        odb::dbNet_destroy $tied
        if {$driver eq ""} break
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        set tied $input
    }
    puts "chain $chain: [llength $order] flops, [[lindex $order 0 0] getName] to [[lindex $order end 0] getName]"
    incr chain
}
close $listing

write_db $build/5_stitch.odb
write_def $build/5_stitch.def
