# Derivative's placed design with two west-edge pins closer than the level's spacing
set build $::env(BUILD)
read_db $build/6_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# Two lowest west pins
set west {}
foreach bterm [$block getBTerms] {
    set pins [$bterm getBPins]
    if {![llength $pins]} continue
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[$box xMin] == [$die xMin]} { lappend west [list [expr {([$box yMin] + [$box yMax]) / 2}] $bterm $box] }
}
set west [lsort -integer -index 0 $west]
if {[llength $west] < 2} { error "fewer than two pins on the west edge" }
lassign [lindex $west 0] lower_y lower
lassign [lindex $west 1] upper_y upper box

# The pair must stand closer than the base's 0.864 um, so that the placed design's pass shows the level's
# spacing at work.
if {$upper_y - $lower_y >= 864} { error "the two lowest west pins are [expr {($upper_y - $lower_y) / 1000.0}] um apart" }

# The upper pin moved down onto the M4 track 0.528 um above the lower one, one track short of 0.576 um
set shift [expr {$lower_y + 528 - $upper_y}]
set pin [lindex [$upper getBPins] 0]
set layer [$box getTechLayer]
set corners [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$corners
puts "moved [$upper getName] by [expr {$shift / 1000.0}] um, 0.528 um above [$lower getName]"

file mkdir $build/tests
write_db $build/tests/pin_spacing_4k.odb
