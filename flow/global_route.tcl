# Global route, and timing on its wires
set build $::env(BUILD)
set reports $build/reports
read_db $build/7_cts.odb
set fast_corner 1
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] levels.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7

global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair on the routes
# Cells that repair adds or moves are routed again at the end of the session, and their wires priced anew.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [lindex [level_setting setup_margins {5 0}] 1]
# The repair sizes down the loads of late nets, and a long net can then miss its slew limit.
if {[level_setting repair_design_after_setup 0]} { repair_design }
unset_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
repair_timing -hold -hold_margin [lindex [level_setting hold_margins {10 5}] 1]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_tns -digits 1 > $reports/global_route.txt
report_worst_slack -max -digits 1 >> $reports/global_route.txt
report_worst_slack -min -digits 1 >> $reports/global_route.txt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/global_route_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $reports/global_route_hold.txt

write_db $build/8_grt.odb
write_def $build/8_grt.def
