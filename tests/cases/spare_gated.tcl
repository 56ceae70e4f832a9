# Placed design with one pix_clk spare flop moved behind the parameter bank's shadow gate
set build $::env(BUILD)
read_db $build/6_place.odb
set block [ord::get_db_block]

set spare [lindex [lsort [lmap inst [$block getInsts] {
    expr {[string match spare_*_pix_flop [$inst getName]] ? [$inst getName] : [continue]}
}]] 0]
set gate [$block findInst u_parameter_bank.u_shadow_gate.u_icg]
if {$gate eq "NULL"} { error "no shadow gate" }
set inst [$block findInst $spare]
$inst setDoNotTouch 0
set clock [$inst findITerm CLK]
$clock disconnect
$clock connect [[$gate findITerm GCLK] getNet]
puts "moved $spare behind [$gate getName]"

file mkdir $build/tests
write_db $build/tests/spare_gated.odb
