# Free spares by island, with their distances to the logic that a change on the derivative joins
# The split-quadrant seams join restart and first_line in the envelope, the beat and line stage flops that
# their compares decode, and the shadow's spare flop, which is the nearest free pix_clk spare flop to the
# CONTROL shadow. Distances are Manhattan, from the island's centre, in um.
set base $::env(BASE)
read_db $base/9_route.odb
source [file join [file dirname [info script]] spare_list.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set listing [read_spare_list $base/spares.txt]
set prefix [expr {[info exists ::env(CORE)] ? "$::env(CORE)." : ""}]

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc stage_flops {pattern count} {
    set flops {}
    for {set bit 0} {$bit < $count} {incr bit} {
        lappend flops [instance [format $pattern $bit]]
    }
    return $flops
}

# Targets
set restart [instance "${prefix}u_envelope.restart\$_DFF_P_"]
set first_line [instance "${prefix}u_envelope.first_line\$_DFF_P_"]
set beat_flops [stage_flops "${prefix}u_envelope.beat_stage\\\[6\\\]\\\[%d\\\]\$_DFF_P_" 12]
set line_flops [stage_flops "${prefix}u_envelope.line_stage\\\[4\\\]\\\[%d\\\]\$_DFF_P_" 13]
set control_shadow [instance "${prefix}u_regport.control_shadow\$_DFFE_PP_"]

# Shadow spare: the nearest pix_clk spare flop to the CONTROL shadow
lassign [centre [list $control_shadow]] sx sy
set shadow ""
set best 1e12
dict for {name spare} [dict get $listing spares] {
    if {![string match spare_*_pix_flop $name]} continue
    set distance [expr {abs([dict get $spare x] - $sx) + abs([dict get $spare y] - $sy)}]
    if {$distance < $best} { set best $distance; set shadow $name }
}
if {$shadow eq ""} { error "no spare pix_clk flop" }

set targets [list restart [centre [list $restart]] first_line [centre [list $first_line]] \
    beat_stage [centre $beat_flops] line_stage [centre $line_flops] shadow [centre [list [instance $shadow]]]]

# Free spares: those whose inputs all stand on their island's tie net. A spare flop's clock, scan enable and
# scan input are wired from the start.
proc free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {SE SI}} continue
        if {$net eq "NULL" || ![string match spare_*_tie [$net getName]]} { return 0 }
    }
    return 1
}

set report [open $::env(QUERY) w]
puts $report "# Free spares by island, generated from $base/9_route.odb by flow/spare_query.tcl"
puts $report "# shadow spare: $shadow ([format %.1f [expr {double($best) / $units}]] um from the CONTROL shadow)"
foreach {target point} $targets {
    puts $report [format "# target %-10s at %.1f %.1f um" $target {*}[lmap value $point {expr {double($value) / $units}}]]
}
puts $report [format "%-6s %-14s %8s %8s %8s %8s %8s  %s" island kind restart first_line beat line shadow free]
set rows {}
dict for {id island} [dict get $listing islands] {
    set distances {}
    foreach {target point} $targets {
        lappend distances [expr {(abs([dict get $island x] - [lindex $point 0]) + abs([dict get $island y] - [lindex $point 1])) / double($units)}]
    }
    set counts {}
    dict for {name spare} [dict get $listing spares] {
        if {[dict get $spare island] ne $id || ![free [instance $name]]} continue
        regsub {^spare_\d+_} $name {} type
        regsub {_\d+$} $type {} type
        dict incr counts $type
    }
    set free [join [lmap {type count} [lsort -stride 2 $counts] {expr {$count > 1 ? "${count}x$type" : $type}}] " "]
    lappend rows [list [expr {min([lindex $distances 0], [lindex $distances 1])}] $id [dict get $island kind] $distances $free]
}
foreach row [lsort -real -index 0 $rows] {
    lassign $row - id kind distances free
    puts $report [format "%-6s %-14s %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $id $kind {*}$distances $free]
}
close $report
puts "spare query: [llength $rows] islands, shadow spare $shadow"
