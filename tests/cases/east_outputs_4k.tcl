# Derivative's placed design with a video output moved from the east edge to the north edge
set build $::env(BUILD)
read_db $build/6_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# The placed outputs must already use the east edge above the SRAM row's foot, which the base's rule forbids,
# so that the placed design's pass shows the derivative's rule at work.
set foot [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : [continue]}
}]]
set above 0
foreach bterm [$block getBTerms] {
    if {![string match m_axis_* [$bterm getName]]} continue
    if {[lindex [$bterm getFirstPinLocation] 2] > $foot} { incr above }
}
if {$above == 0} { error "no output stands above the SRAM row's foot" }
puts "$above outputs above the SRAM row's foot"

set pin [lindex [[$block findBTerm m_axis_tvalid] getBPins] 0]
odb::dbBox_destroy [lindex [$pin getBoxes] 0]
odb::dbBox_create $pin [[$block getTech] findLayer M5] 200000 [expr {[$die yMax] - 600}] 200048 [$die yMax]
puts "moved m_axis_tvalid to the north edge"

file mkdir $build/tests
write_db $build/tests/east_outputs_4k.odb
