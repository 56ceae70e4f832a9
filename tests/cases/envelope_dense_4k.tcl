# Derivative's placed design with the envelope's busiest bin crowded past the density limit
set build $::env(BUILD)
read_db $build/6_place.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set bin [expr {40 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Bin with the most envelope cells
# The envelope stands under the derivative's core instance, and the check counts it only through the level's
# unit prefix, so these are cells that it finds only where the prefix is applied.
set counts {}
foreach inst [$block getInsts] {
    if {![string match u_core.u_envelope.* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    dict incr counts [list [expr {$x / $bin}] [expr {$y / $bin}]]
}
if {![dict size $counts]} { error "no cell of u_core.u_envelope" }
lassign [lindex [lsort -integer -stride 2 -index 1 -decreasing $counts] 0] column bin_row

# Rows and cells of the bin, counted as the check does
set segments {}
set free 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] / $bin != $bin_row} continue
    set start [expr {max([$box xMin], $column * $bin)}]
    set end [expr {min([$box xMax], ($column + 1) * $bin)}]
    if {$end <= $start} continue
    lappend segments [list $start $end [$box yMin] [$row getOrient]]
    incr free [expr {($end - $start) * [$box dy]}]
}
set used 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    lassign [$inst getLocation] x y
    if {$x / $bin == $column && $y / $bin == $bin_row} { incr used [expr {[$master getWidth] * [$master getHeight]}] }
}
set before [expr {100.0 * $used / $free}]

# Envelope logic from outside the bin
# Registers stay put, so that the scan chains and the spare islands' reach are as placed.
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match u_core.u_envelope.* [$inst getName]] || [$inst isFixed] || [$inst isDoNotTouch]} continue
    if {[regexp {^(SDFH|DFF|ICG|TAP|TIE|FILLER|DECAP)} [$master getName]]} continue
    lassign [$inst getLocation] x y
    if {$x / $bin == $column && $y / $bin == $bin_row} continue
    lappend candidates [list [expr {abs($x - $column * $bin) + abs($y - $bin_row * $bin)}] $inst]
}
set candidates [lsort -integer -index 0 $candidates]

# Rows of the bin filled from their west end, over the cells already there, to 85%
set next 0
foreach segment $segments {
    lassign $segment x end y orient
    while {$next < [llength $candidates] && 100.0 * $used / $free < 85.0} {
        set inst [lindex $candidates $next 1]
        set master [$inst getMaster]
        if {$x + [$master getWidth] > $end} break
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $x $y
        set x [expr {$x + [$master getWidth]}]
        incr used [expr {[$master getWidth] * [$master getHeight]}]
        incr next
    }
}
set after [expr {100.0 * $used / $free}]
if {$after < 85.0} { error [format "the bin reached only %.1f%%" $after] }
puts [format "moved %d envelope cells into the bin at (%.0f, %.0f) um, %.1f%% to %.1f%% of its rows" $next \
    [expr {double($column * $bin) / $units}] [expr {double($bin_row * $bin) / $units}] $before $after]

file mkdir $build/tests
write_db $build/tests/envelope_dense_4k.odb
