# Placed design with a crowded envelope bin at a channel edge that is just too wide to be a sliver
set build $::env(BUILD)
read_db $build/6_place.odb
set block [ord::get_db_block]
set bin [expr {40 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Channel's east edge beside line store bank 7
# The bin grid leaves the channel's last 3.2 um before the bank's keep-out in a bin column of their own, about
# 29% of a bin in rows. That is more than the quarter below which the check excuses a bin, so the bin must be
# judged like any other.
set bank [$block findInst {u_envelope.u_line_store.g_bank\[7\].u_sram.u_macro}]
if {$bank eq "NULL"} { error "no line store bank 7" }
set edge [[$bank getBBox] xMin]
set bin_row [expr {[[$block getCoreArea] yMax] / $bin - 1}]
set last 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] / $bin == $bin_row && [$box xMax] <= $edge} { set last [expr {max($last, [$box xMax])}] }
}
set column [expr {($last - 1) / $bin}]

set segments {}
set area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] / $bin != $bin_row || [$box xMax] != $last} continue
    set start [expr {max([$box xMin], $column * $bin)}]
    lappend segments [list $start [$box xMax] [$box yMin] [$row getOrient]]
    incr area [expr {($last - $start) * [$box dy]}]
}
set units [$block getDbUnitsPerMicron]
set where [format "(%.1f, %.1f) um" [expr {double($column * $bin) / $units}] [expr {double($bin_row * $bin) / $units}]]
if {4 * $area <= $bin * $bin} { error "the channel-edge bin at $where is a sliver, [expr {double($area) / $bin / $bin}] of a bin" }

# Envelope logic nearest the bin
# Registers stay put, so that the scan chains and the spare islands' reach are as placed.
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match u_envelope.* [$inst getName]] || [$master isBlock] || [$inst isFixed] || [$inst isDoNotTouch]} continue
    if {[regexp {^(SDFH|DFF|ICG|TAP|TIE|FILLER|DECAP)} [$master getName]]} continue
    lassign [$inst getLocation] x y
    if {$x / $bin == $column && $y / $bin == $bin_row} continue
    lappend candidates [list [expr {abs($x - $last) + abs($y - $bin_row * $bin)}] $inst]
}
set candidates [lsort -integer -index 0 $candidates]

# Rows of the bin filled end to end
set next 0
foreach segment $segments {
    lassign $segment x end y orient
    while {$next < [llength $candidates]} {
        set inst [lindex $candidates $next 1]
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $end} break
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $x $y
        set x [expr {$x + $width}]
        incr next
    }
}
puts [format "moved %d envelope cells into the bin at %s, %.1f um2 of rows" $next $where \
    [expr {double($area) / $units / $units}]]

file mkdir $build/tests
write_db $build/tests/floorplan_sliver.odb
