# Detailed route, fill and the routed database
set build $::env(BUILD)
set reports $build/reports
read_db $build/8_grt.odb
set fast_corner 1
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# The global routes travel in the database as guides. A database without them is routed globally again.
set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} { set guided 1; break }
}
if {!$guided} { global_route }

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antennas.txt

# Fill
# Fillers go in after routing; they carry only the rails, which the M1 rails already cover. Each threshold
# voltage has its own, since a gap takes the implant of the cells beside it.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# Every spare as inserted
source [file join [file dirname [info script]] spare_list.tcl]
set spare_problems [spare_changes $block [read_spare_list $build/spares.txt]]
foreach problem $spare_problems { puts "spare check: $problem" }
if {[llength $spare_problems]} { error "[llength $spare_problems] spares missing or changed" }

write_db $build/9_route.odb
write_def $build/9_route.def

# Timing on extracted wires
# Only after the database is written, since extraction drops the router's patches.
set_extraction_rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_parasitics -for_timing
report_tns -digits 1 > $reports/route.txt
report_worst_slack -max -digits 1 >> $reports/route.txt
report_worst_slack -min -digits 1 >> $reports/route.txt
report_clock_skew -corner slow -digits 1 >> $reports/route.txt
report_clock_skew -hold -corner fast -digits 1 >> $reports/route.txt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/route_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $reports/route_hold.txt
