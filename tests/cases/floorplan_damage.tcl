# Placed design with two floorplan faults, for the floorplan check to catch
set build $::env(BUILD)
read_db $build/6_place.odb
set block [ord::get_db_block]

# Line store bank 1 turned to face its neighbour's blank edge
foreach inst [$block getInsts] {
    if {[string match {*line_store.g_bank\\\[1\\\]*} [$inst getName]]} {
        set west [[$inst getBBox] xMin]
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $west - [[$inst getBBox] xMin]}] $y
    }
}

# Video input moved to the south edge
set pin [lindex [[$block findBTerm s_axis_tvalid] getBPins] 0]
odb::dbBox_destroy [lindex [$pin getBoxes] 0]
odb::dbBox_create $pin [[$block getTech] findLayer M5] 100000 0 100048 600

file mkdir $build/tests
write_db $build/tests/damaged.odb
