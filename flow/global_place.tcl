# Global placement
set build $::env(BUILD)
read_db $build/3_scan.odb
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] levels.tcl]
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Channel blockages
# Logic in an SRAM channel would crowd the wires from its 540 pins, so the channels take soft blockages and
# the interface registers gather at the channel mouths below.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set macros [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $macros]
set blockages 0
foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
    if {[$east xMin] - [$west xMax] < 1000} continue
    set soft [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    $soft setSoft
    incr blockages
}
puts "channel blockages: $blockages"

# Envelope padding
# One site of padding each side keeps the envelope unit's area under 65% dense, with room for the ECO's cells.
# A target density of 0.58 keeps the bins where the envelope's line registers meet the curves logic under
# that bound too: at 0.60 the gated base legalized one such bin to 65.8%.
set envelope [get_cells ${unit_prefix}u_envelope.*]
set_placement_padding -instances $envelope -left 1 -right 1

# Synthesis's sizes and threshold voltages
# The timing-driven passes resize cells for the estimate they time on, and took most SLVT full adders of the
# base's products to LVT. A respin attempt can leave the netlist as synthesis made it here, so that repair
# after placement sizes on the placed wires.
global_placement -density 0.58 -timing_driven -routability_driven {*}[level_setting placement_options {}]

write_db $build/4_global.odb
write_def $build/4_global.def
