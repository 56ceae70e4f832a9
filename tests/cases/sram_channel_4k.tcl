# Derivative's placed design with the coarse store's lone SRAM moved 4 um into its own channel
set build $::env(BUILD)
read_db $build/6_place.odb
set block [ord::get_db_block]

set sram [$block findInst {u_core.u_pyramid.u_coarse_store.g_bank\[2\].u_sram.u_macro}]
if {$sram eq "NULL"} { error "no coarse store SRAM 2" }
if {[$sram getOrient] ne "R0"} { error "coarse store SRAM 2 is placed [$sram getOrient], not R0" }
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setLocation [expr {$x - 4000}] $y
puts "moved [$sram getName] 4 um west"

file mkdir $build/tests
write_db $build/tests/sram_channel_4k.odb
