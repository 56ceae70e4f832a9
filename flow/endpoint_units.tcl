# Setup endpoints by unit at the slow corner, on a layout's extracted wires
# DB is the routed database, SDC the functional constraints to time it by and SPEF the slow corner's
# parasitics. Every endpoint whose slack lies below LIMIT (ps) is counted under its unit, the first part
# of its instance name; REPORT gets the counts, then the worst endpoints.
read_db $::env(DB)
source [file join [file dirname [info script]] corner_libraries.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 0.0}]

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit -sort_by_slack]
set counts [dict create]
set rows {}
foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    set unit [lindex [split $name .] 0]
    if {[string first . $name] < 0} { set unit ports }
    dict update counts $unit entry {
        if {![info exists entry]} { set entry [list 0 $slack] }
        lassign $entry count worst
        set entry [list [incr count] [expr {min($worst, $slack)}]]
    }
    lappend rows [list $slack $name [get_full_name [get_property $path startpoint]]]
}

set report [open $::env(REPORT) w]
puts $report "endpoints with setup slack below $limit ps: [llength $paths]"
puts $report [format "%-22s %9s %12s" unit endpoints worst_ps]
foreach unit [lsort [dict keys $counts]] {
    lassign [dict get $counts $unit] count worst
    puts $report [format "%-22s %9d %12.1f" $unit $count $worst]
}
puts $report "\nworst endpoints"
foreach row [lrange $rows 0 39] {
    lassign $row slack name start
    puts $report [format "%9.1f  %-60s from %s" $slack $name $start]
}
close $report
