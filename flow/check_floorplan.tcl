# Placed design against the floorplan and scan targets
set build $::env(BUILD)
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/6_place.odb"}]
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures {}

proc fail {text} { lappend ::failures $text; puts "FAIL $text" }
proc pass {text} { puts "pass $text" }
proc um {value} { expr {double($value) / $::units} }
source [file join [file dirname [info script]] levels.tcl]

# Outline
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
set planned_width [dict get $level_settings core_width]
set planned_height [dict get $level_settings core_height]
if {abs($core_width - $planned_width) > 1.0 || abs($core_height - $planned_height) > 1.0} {
    fail [format "core is %.2f x %.2f um, planned %.2f x %.2f" $core_width $core_height $planned_width $planned_height]
} elseif {$aspect < 2.4 || $aspect > 2.6} {
    fail [format "core aspect %.2f, planned 2.5" $aspect]
} else {
    pass [format "core %.2f x %.2f um, aspect %.2f" $core_width $core_height $aspect]
}

# Utilization
# Standard cells, taps included, plus macros, over the core. Fill and decap are left out.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# A placed design still lacks the tree, hold cells and the repairs after it, which added 0.4 points in the
# first routed run, so its figure is raised by half a point. A routed design is taken as it is.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set stage [expr {$routed ? "routed" : "after placement"}]
set expected [expr {$routed ? $utilization : $utilization + 0.5}]
set figures [format "cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
if {$expected < 53.0 || $expected > 55.0} {
    fail [format "utilization %.1f%% %s, about %.1f%% once routed (%s), against 54%% planned (53%% to 55%%)" \
        $utilization $stage $expected $figures]
} else {
    pass [format "utilization %.1f%% %s, about %.1f%% once routed (%s)" $utilization $stage $expected $figures]
}

# SRAM row
set expected {}
dict for {store count} [dict get $level_settings srams] {
    for {set bank 0} {$bank < $count} {incr bank} { lappend expected "$store $bank" }
}
set row {}
foreach inst $macros {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} { fail "macro $name is no fakeram_256x128"; continue }
    set bank 0
    regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank
    if {![regexp {(coarsest_store|coarse_store|line_store)} $name -> store]} { fail "SRAM $name is in no store"; continue }
    lappend row [list [[$inst getBBox] xMin] "$store $bank" $inst]
}
set row [lsort -integer -index 0 $row]
set order [lmap entry $row { lindex $entry 1 }]
if {$order ne $expected} {
    fail "SRAMs west to east are {[join $order {, }]}"
} else {
    pass "[llength $expected] SRAMs in store order west to east"
}
set core_top [$core yMax]
set tops_flush 1
foreach entry $row {
    set inst [lindex $entry 2]
    if {[[$inst getBBox] yMax] != $core_top} {
        set tops_flush 0
        fail "[lindex $entry 1] top at [um [[$inst getBBox] yMax]] um, core top at [um $core_top] um"
    }
}
if {$tops_flush} { pass "SRAM tops flush with the core" }

# Orientation and channels
# Pins lie on the LEF's west edge, so R0 faces west and MY faces east. Each pin edge must face a channel of
# about 12 um, and every other edge must abut its neighbour.
set channels 0
set facing 1
for {set index 0} {$index < [llength $row]} {incr index} {
    set inst [lindex $row $index 2]
    set label [lindex $row $index 1]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} { fail "$label is placed $orient"; set facing 0; continue }
    set box [$inst getBBox]
    if {$orient eq "R0"} {
        if {$index == 0} { fail "$label faces the core edge"; set facing 0; continue }
        set gap [um [expr {[$box xMin] - [[[lindex $row [expr {$index - 1}] 2] getBBox] xMax]}]]
    } else {
        if {$index == [llength $row] - 1} { fail "$label faces the core edge"; set facing 0; continue }
        set gap [um [expr {[[[lindex $row [expr {$index + 1}] 2] getBBox] xMin] - [$box xMax]}]]
    }
    if {$gap < 11.0 || $gap > 13.0} {
        fail [format "%s (%s) faces a channel of %.2f um" $label $orient $gap]
        set facing 0
    }
}
for {set index 1} {$index < [llength $row]} {incr index} {
    set west [lindex $row [expr {$index - 1}] 2]
    set east [lindex $row $index 2]
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$gap > 13.0} { fail [format "gap of %.2f um before %s" $gap [lindex $row $index 1]]; set facing 0 }
    if {$gap > 1.0} { incr channels }
}
set planned_channels [dict get $level_settings channels]
if {$facing && $channels == $planned_channels} {
    pass "every SRAM pin edge faces a 12 um channel, pairs abut on their blank edges"
} elseif {$facing} {
    fail "$channels channels between SRAMs, $planned_channels planned"
}

# Keep-outs
# No standard cell within 2 um of an SRAM.
set halo [expr {round(2.0 * $units) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [[$macro getBBox] getBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            if {$intruders < 5} { fail "[$inst getName] lies inside the keep-out of [$macro getName]" }
            incr intruders
        }
    }
}
if {$intruders == 0} { pass "SRAM keep-outs of 2 um clear" } else { fail "$intruders cells inside SRAM keep-outs" }

# Pin sides
set die [$block getDieArea]
set strip_top [expr {[lindex [lsort -integer [lmap m $macros { [$m getBBox] yMin }]] 0]}]
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set placed [$bterm getFirstPinLocation]
    if {[lindex $placed 0] == 0} { fail "port $name is not placed"; incr misplaced; continue }
    lassign [lrange $placed 1 2] x y
    set edges [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                   south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $edges] 0]
    if {[string match s_axis_* $name]} {
        set side [expr {$edge eq "west" && $y < $strip_top ? "ok" : "west edge below the SRAMs"}]
    } elseif {[string match m_axis_* $name] && [dict get $level_settings east_pins] eq "full"} {
        set side [expr {$edge eq "east" ? "ok" : "east edge"}]
    } elseif {[string match m_axis_* $name]} {
        set side [expr {$edge eq "east" && $y < $strip_top ? "ok" : "east edge below the SRAMs"}]
    } else {
        set side [expr {$edge eq "south" ? "ok" : "south edge"}]
    }
    if {$side ne "ok"} { fail "port $name at ([um $x], [um $y]) belongs on the $side"; incr misplaced }
    if {$name eq "pix_clk" && abs($x - ([$die xMin] + [$die xMax]) / 2) > 5 * $units} {
        fail "pix_clk at x = [um $x] um, not at the middle of the south edge"
        incr misplaced
    }
}
if {$misplaced == 0} { pass "ports on their planned edges, pix_clk at the south middle" }

# Side pin spacing
# Video pins on the west and east edges sit at least the level's pin spacing apart. The south edge is left
# out: the fixed clock and scan pins are placed first, and the placer may put its own pins on the next track.
set spacing [expr {round([dict get $level_settings pin_spacing] * $units)}]
set along {west {} east {}}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set placed [$bterm getFirstPinLocation]
    if {[lindex $placed 0] == 0} continue
    lassign [lrange $placed 1 2] x y
    set edges [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                   south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $edges] 0]
    if {$edge in {west east}} { dict lappend along $edge [list $y [$bterm getName]] }
}
set crowded 0
dict for {edge pins} $along {
    set pins [lsort -integer -index 0 $pins]
    for {set index 1} {$index < [llength $pins]} {incr index} {
        set gap [expr {[lindex $pins $index 0] - [lindex $pins [expr {$index - 1}] 0]}]
        if {$gap < $spacing} {
            if {$crowded < 5} {
                fail [format "ports %s and %s on the %s edge are %.3f um apart, under %.3f um" \
                    [lindex $pins [expr {$index - 1}] 1] [lindex $pins $index 1] $edge [um $gap] [um $spacing]]
            }
            incr crowded
        }
    }
}
if {$crowded == 0} {
    pass [format "west and east pins at least %.3f um apart" [um $spacing]]
} elseif {$crowded > 5} {
    fail "$crowded pin pairs closer than [um $spacing] um"
}

# Routing layers
# Signals stop at M7 in every stage's settings and in the pins; M8 and M9 carry only the supply.
set settings 0
foreach script [glob [file join [file dirname [info script]] *.tcl]] {
    set handle [open $script]
    foreach line [split [read $handle] \n] {
        if {![regexp {^\s*set_routing_layers\s.*-signal\s+(\S+)-(\S+)} $line -> lowest highest]} continue
        incr settings
        if {$highest ne "M7"} { fail "[file tail $script] routes signals up to $highest" }
    }
    close $handle
}
if {$settings == 0} { fail "no stage sets the signal routing layers" }
set high_pins 0
foreach bterm [$block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {!$supply && $layer in {M8 M9}} { incr high_pins; fail "signal port [$bterm getName] on $layer" }
            if {$supply && $layer ne "M9"} { incr high_pins; fail "supply pin of [$bterm getName] on $layer" }
        }
    }
}
if {$settings > 0 && $high_pins == 0} { pass "signals on M2 to M7 in $settings stage settings, supply pins on M9" }

# Envelope density
# Measured in bins of 40 rows square over the row area, so halos and blockages don't dilute it, and without
# fill. Every bin that holds an envelope cell stays below 65%, leaving the ECO's cells room beside the loop.
# A bin with less than a quarter of its area in rows (a sliver at a channel's edge or at the foot of the SRAM
# row) is judged together with the neighbour that has the most rows. Alone it would read far too dense from a
# few cells, since the line store's SRAM gates and their enables stand in such slivers at the channel tops.
set bin [expr {40 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc bin_of {x y} { list [expr {$x / $::bin}] [expr {$y / $::bin}] }
set free {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x / $bin + 1) * $bin}]} {
        set end [expr {min([$box xMax], ($x / $bin + 1) * $bin)}]
        set key [bin_of $x $y]
        dict set free $key [expr {([dict exists $free $key] ? [dict get $free $key] : 0) + ($end - $x) * [$box dy]}]
    }
}
set used {}
set envelope_bins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    lassign [$inst getLocation] x y
    set key [bin_of $x $y]
    dict set used $key [expr {([dict exists $used $key] ? [dict get $used $key] : 0) + [$master getWidth] * [$master getHeight]}]
    if {[string match ${unit_prefix}u_envelope.* [$inst getName]]} { dict set envelope_bins $key 1 }
}
set merged 0
foreach key [lsort [dict keys $free]] {
    if {![dict exists $free $key] || [dict get $free $key] >= $bin * $bin / 4} continue
    lassign $key column row
    set into ""
    foreach neighbour [list [list [expr {$column - 1}] $row] [list [expr {$column + 1}] $row] \
                           [list $column [expr {$row - 1}]] [list $column [expr {$row + 1}]]] {
        if {![dict exists $free $neighbour]} continue
        if {$into eq "" || [dict get $free $neighbour] > [dict get $free $into]} { set into $neighbour }
    }
    if {$into eq ""} continue
    dict set free $into [expr {[dict get $free $into] + [dict get $free $key]}]
    if {[dict exists $used $key]} {
        dict set used $into [expr {([dict exists $used $into] ? [dict get $used $into] : 0) + [dict get $used $key]}]
    }
    if {[dict exists $envelope_bins $key]} { dict set envelope_bins $into 1 }
    dict unset free $key
    dict unset used $key
    dict unset envelope_bins $key
    incr merged
}
set densest 0.0
set slivers 0
set judged 0
foreach key [dict keys $envelope_bins] {
    if {![dict exists $free $key]} continue
    if {[dict get $free $key] < $bin * $bin / 4} { incr slivers; continue }
    incr judged
    set density [expr {100.0 * [dict get $used $key] / [dict get $free $key]}]
    if {$density > $densest} { set densest $density; set where $key }
}
if {![dict size $envelope_bins]} {
    fail "no cell of u_envelope is placed"
} elseif {$densest >= 65.0} {
    fail [format "envelope bin at (%.0f, %.0f) um is %.1f%% dense, limit 65%%" \
        [um [expr {[lindex $where 0] * $bin}]] [um [expr {[lindex $where 1] * $bin}]] $densest]
} else {
    pass [format "envelope at most %.1f%% dense over %d bins, %d slivers merged into a neighbour, %d left alone" \
        $densest $judged $merged $slivers]
}

# Scan chains
# Followed from each scan_in through SI and QN to its scan_out.
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach pin {CLK A} {
                set input [[$iterm getInst] findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} { set next [$input getNet]; break }
            }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

proc through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} { lappend found {*}[through_buffers [$output getNet]] }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm] }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops } }
set lengths {pix_clk {} cfg_clk {}}
set chained 0
set chained_flops {}
for {set chain 0} {$chain < 10} {incr chain} {
    set domain [expr {$chain < 8 ? "pix_clk" : "cfg_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ended ""
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next [through_buffers $net]
        set flops [lsearch -all -inline -index 0 $next flop]
        set ports [lsearch -all -inline -index 0 $next port]
        if {[llength $flops] > 1} { fail "chain $chain forks after [llength $flops] flops"; break }
        if {[llength $flops] == 0} {
            foreach port $ports {
                if {$ended eq "" || [[lindex $port 1] getName] eq "scan_out\[$chain\]"} { set ended [[lindex $port 1] getName] }
            }
            break
        }
        set last [lindex $flops 0 1]
        set port [clock_port [[$last findITerm CLK] getNet]]
        if {$port ne $domain} { fail "chain $chain: [$last getName] is clocked from '$port', not $domain" }
        incr length
        dict set chained_flops [$last getName] $chain
        set net [[$last findITerm QN] getNet]
    }
    if {$ended ne "scan_out\[$chain\]"} { fail "chain $chain ends at '$ended' after $length flops" }
    if {$last ne "" && [string match *first_stage* [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    dict lappend lengths $domain $length
    incr chained $length
}
if {$chained != $scan_flops} { fail "$chained of $scan_flops scan flops are on a chain" }
dict for {domain counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    if {$spread > 1} { fail "$domain chains are unbalanced: $counts" }
}
if {![llength [lsearch -all -glob $failures *chain*]]} {
    pass "10 chains, [join [dict get $lengths pix_clk] /] on pix_clk and [join [dict get $lengths cfg_clk] /] on cfg_clk"
}

# Spare cells
# Checked against the listing that the insertion wrote and the plan's mix. A revision names the spares that it
# uses in SPARES_USED, and only those may have inputs off the tie cells or loaded outputs.
source [file join [file dirname [info script]] spare_plan.tcl]
source [file join [file dirname [info script]] spare_list.tcl]
set spare_path [expr {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne "" ? $::env(SPARE_LIST) : "$build/spares.txt"}]
set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set handle [open $::env(SPARES_USED)]
    foreach line [split [read $handle] \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] && ![string match #* [lindex $words 0]]} { dict set used [lindex $words end] 1 }
    }
    close $handle
    if {![dict size $used]} { fail "spare use list $::env(SPARES_USED) names no spare" }
}

proc driver_inst {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

proc tied {iterm} {
    set driver [driver_inst [$iterm getNet]]
    expr {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]}
}

# Clock port of a flop and the clock gates on the way
proc clock_source {net} {
    set gates {}
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gates] } }
        set driver [driver_inst $net]
        if {$driver eq ""} { return [list "" $gates] }
        if {[string match ICG* [[$driver getMaster] getName]]} { lappend gates [$driver getName] }
        set next ""
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} { set next [$input getNet]; break }
        }
        if {$next eq ""} { return [list "" $gates] }
        set net $next
    }
    return [list "" $gates]
}

if {[catch {read_spare_list $spare_path} listing]} {
    fail "spare cells: $listing"
} else {
    set spare_failures [llength $failures]
    set islands [dict get $listing islands]
    set spares [dict get $listing spares]
    foreach problem [spare_changes $block $listing] { fail $problem }
    foreach name [dict keys $used] {
        if {![dict exists $spares $name]} { fail "spare use list names $name, which is no listed spare" }
    }

    set flop_counts {pix_clk 0 cfg_clk 0}
    set island_counts {}
    set logic 0
    dict for {name spare} $spares {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set island [dict get $spare island]
        set master [string map [list $spare_suffix ""] [[$inst getMaster] getName]]
        dict update island_counts $island counts { dict incr counts $master }
        if {![dict exists $islands $island]} { fail "spare $name belongs to no listed island $island"; continue }

        lassign [dict get $islands $island box] xmin ymin xmax ymax
        set box [$inst getBBox]
        if {[$box xMin] < $xmin || [$box yMin] < $ymin || [$box xMax] > $xmax || [$box yMax] > $ymax} {
            fail "spare $name lies outside island $island"
        }

        set is_used [dict exists $used $name]
        if {$master eq $spare_flop} {
            set domain [expr {[string match *_pix_flop* $name] ? "pix_clk" : "cfg_clk"}]
            dict incr flop_counts $domain
            lassign [clock_source [[$inst findITerm CLK] getNet]] port gates
            if {$port ne $domain} { fail "spare flop $name is clocked from '$port', not $domain" }
            if {[llength $gates]} { fail "spare flop $name is clocked through the gate [lindex $gates 0]" }
            if {![dict exists $chained_flops $name]} { fail "spare flop $name is on no scan chain" }
            if {!$is_used && ![tied [$inst findITerm D]]} { fail "spare flop $name has D off the tie cells" }
        } elseif {$master eq $spare_tie} {
            if {![$inst isDoNotTouch]} { fail "tie cell $name is not dont_touch" }
        } else {
            incr logic
            if {![$inst isDoNotTouch]} { fail "spare $name is not dont_touch" }
            if {$is_used} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && ![tied $iterm]} {
                    fail "spare $name has input [[$iterm getMTerm] getName] off the tie cells"
                }
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
                    [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
                    fail "spare $name drives [[$iterm getNet] getName]"
                }
            }
        }
    }

    set expected [dict merge $spare_mix [list $spare_tie 1]]
    dict for {island entry} $islands {
        set counts [expr {[dict exists $island_counts $island] ? [dict get $island_counts $island] : {}}]
        dict for {master count} $expected {
            set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
            if {$found != $count} { fail "island $island holds $found $master, planned $count" }
        }
    }
    dict for {domain count} $spare_flops {
        if {[dict get $flop_counts $domain] != $count} {
            fail "[dict get $flop_counts $domain] spare flops on $domain, planned $count"
        }
    }

    # Reach
    set farthest 0.0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDFH* $master] && ![string match DFF* $master]} continue
        lassign [$inst getLocation] x y
        set nearest 1e12
        dict for {island entry} $islands {
            set nearest [expr {min($nearest, abs($x - [dict get $entry x]) + abs($y - [dict get $entry y]))}]
        }
        if {$nearest > $farthest} { set farthest $nearest; set farthest_name [$inst getName] }
    }
    set farthest [um $farthest]
    if {$farthest > $spare_reach} {
        fail [format "register %s is %.1f um from the nearest island, bound %.0f um" $farthest_name $farthest $spare_reach]
    }

    if {[llength $failures] == $spare_failures} {
        pass [format "%d spare islands, %d logic spares, %d+%d spare flops ungated and chained, %d in use, every\
            register within %.1f um of an island" [dict size $islands] $logic [dict get $flop_counts pix_clk] \
            [dict get $flop_counts cfg_clk] [dict size $used] $farthest]
    }
}

if {[llength $failures]} {
    error "floorplan check: [llength $failures] failures"
}
puts "floorplan check: all targets met"
