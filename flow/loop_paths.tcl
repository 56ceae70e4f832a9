# Envelope loop and restart flag paths at the slow corner, on sign-off's extracted wires
read_db $::env(DB)
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
source [file join [file dirname [info script]] levels.tcl]

# Endpoint groups
# The flags are registered in front of the loop, so their D cones are the only paths that the seam decode
# lengthens. The paths from the flags into the loop are listed too, as the ECO leaves them as they are.
set groups {
    "max loop odd_envelope"   {u_envelope.u_max_loop.odd_envelope*/D}
    "max loop even_envelope"  {u_envelope.u_max_loop.even_envelope*/D}
    "min loop odd_envelope"   {u_envelope.u_min_loop.odd_envelope*/D}
    "min loop even_envelope"  {u_envelope.u_min_loop.even_envelope*/D}
    "restart D cone"          {u_envelope.restart$_DFF_P_/D}
    "first_line D cone"       {u_envelope.first_line$_DFF_P_/D}
}
set groups [dict map {label pattern} $groups { string cat $unit_prefix $pattern }]
set flag_outputs [get_pins [lmap pin {u_envelope.restart$_DFF_P_/QN u_envelope.first_line$_DFF_P_/QN} { string cat $unit_prefix $pin }]]

set report [open $::env(REPORT) w]
puts $report [format "%-24s %5s %9s  %s" group pins slack_ps "worst endpoint"]
set worst_pins {}
foreach {label pattern} $groups {
    set pins [get_pins $pattern]
    if {[llength $pins] == 0} { error "no pins match $pattern" }
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$worst eq "" || $slack < $worst} { set worst $slack; set worst_pin $pin }
    }
    puts $report [format "%-24s %5d %9.1f  %s" $label [llength $pins] $worst [get_full_name $worst_pin]]
    lappend worst_pins $label $worst_pin
}

# Flags into the loop
set through_path [lindex [find_timing_paths -path_delay max -through $flag_outputs] 0]
puts $report [format "%-24s %5d %9.1f  %s" "through the flags" 2 [get_property $through_path slack] \
    [get_full_name [get_property $through_path endpoint]]]

# Worst path of each group
foreach {label pin} $worst_pins {
    puts $report "\n$label"
    close $report
    report_checks -path_delay max -to $pin -digits 1 >> $::env(REPORT)
    set report [open $::env(REPORT) a]
}
puts $report "\nthrough the flags"
close $report
report_checks -path_delay max -through $flag_outputs -digits 1 >> $::env(REPORT)
report_worst_slack -max -digits 1 >> $::env(REPORT)
