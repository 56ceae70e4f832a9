# Timing and congestion of the placed design at the slow corner
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
read_db $build/6_place.odb
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] levels.tcl]
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Setup and hold with derates and uncertainty
report_tns -digits 1 > $reports/timing.txt
report_wns -digits 1 >> $reports/timing.txt
report_worst_slack -max -digits 1 >> $reports/timing.txt
report_worst_slack -min -digits 1 >> $reports/timing.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/hold_paths.txt
check_setup -verbose > $reports/check_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# Cells and area by unit
# Taps and endcaps count under the block's own name; macros are left out of the cell figures.
set counts {}
set areas {}
set vts {L 0 SL 0 R 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$inst getName]
    if {$unit_prefix ne "" && [string match $unit_prefix* $name]} { set name [string range $name [string length $unit_prefix] end] }
    set unit [lindex [split $name .] 0]
    if {![string match u_* $unit]} { set unit top }
    dict incr counts $unit
    if {![dict exists $areas $unit]} { dict set areas $unit 0.0 }
    dict set areas $unit [expr {[dict get $areas $unit] + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} { dict incr vts $vt }
    incr total
}
set file [open $reports/units.txt w]
puts $file [format "%-16s %8s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $counts]] {
    puts $file [format "%-16s %8d %10.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
}
puts $file [format "%-16s %8d" total $total]
dict for {vt count} $vts { puts $file [format "Vt %-13s %8d %9.1f%%" $vt $count [expr {100.0 * $count / $total}]] }
close $file
report_design_area > $reports/area.txt

# Congestion
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_tns -digits 1 > $reports/timing_global_route.txt
report_wns -digits 1 >> $reports/timing_global_route.txt
report_worst_slack -max -digits 1 >> $reports/timing_global_route.txt

# Unconstrained endpoints and other setup faults stop the flow
if {[file size $reports/check_setup.txt] > 0} {
    error "check_setup found faults, see $reports/check_setup.txt"
}
