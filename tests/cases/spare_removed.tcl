# Placed design with one logic spare taken out
set build $::env(BUILD)
read_db $build/6_place.odb
set block [ord::get_db_block]

set spare [lindex [lsort [lmap inst [$block getInsts] {
    expr {[string match spare_*_NAND2x1_* [$inst getName]] ? [$inst getName] : [continue]}
}]] 0]
set inst [$block findInst $spare]
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 } }
odb::dbInst_destroy $inst
puts "removed $spare"

file mkdir $build/tests
write_db $build/tests/spare_removed.odb
