# Placed design with one input of a logic spare left floating
set build $::env(BUILD)
read_db $build/6_place.odb
set block [ord::get_db_block]

set spare [lindex [lsort [lmap inst [$block getInsts] {
    expr {[string match spare_*_AO22x1 [$inst getName]] ? [$inst getName] : [continue]}
}]] 0]
set inst [$block findInst $spare]
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 } }
[$inst findITerm B2] disconnect
$inst setDoNotTouch 1
puts "disconnected $spare/B2"

file mkdir $build/tests
write_db $build/tests/spare_floating.odb
