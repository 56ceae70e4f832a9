# Placement repair and detailed placement
set build $::env(BUILD)
read_db $build/5_stitch.odb
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] levels.tcl]
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7

# The envelope unit keeps its padding through legalization.
set_placement_padding -instances [get_cells ${unit_prefix}u_envelope.*] -left 1 -right 1

# Spare flops
# They are dont_touch from the first repair on. Only the tree builder, which stops on a dont_touch flop, lifts it.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Port buffers
# Every input and output gets its own buffer, scan_en and scan_mode too, since the layout constraints leave
# them free. Repair then builds scan_en's tree for its fanout.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Threshold voltages
# Repair on the placement took SLVT full adders of the base's products to LVT, where synthesis had put them
# on the critical cones. A respin attempt keeps each cell's Vt up to the clock tree.
if {[level_setting keep_synthesis_vt 0]} { set_opt_config -keep_sizing_vt 1 }

estimate_parasitics -placement
repair_design

# Setup repair
# The paths that repair has to mend are kept, since they point at RTL stages with little slack.
file mkdir $build/reports
report_tns -digits 1 > $build/reports/before_repair.txt
report_wns -digits 1 >> $build/reports/before_repair.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 \
    >> $build/reports/before_repair.txt
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/6_place.odb
write_def $build/6_place.def
