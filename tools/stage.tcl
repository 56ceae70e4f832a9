# One layout stage, ended by the checks that fit it
# The stage script comes in STAGE. Under --no-guess a name that the constraints can't find, or a value the
# layout tool would have to guess, stops the run.
set stage [file rootname [file tail $::env(STAGE)]]

# Pulse widths and slews are judged only once the clock tree exists, so the placement stages leave out
# 'limits'; 'setup' is left to the reports, since a placed design may still miss by a little. Scan inputs
# are open from the swap until the chains are stitched, so global placement leaves out 'timed'.
set checks {
    floorplan {clocked timed}
    power {power_grid}
    global_place {clocked}
    detail_place {placement clocked timed}
    report {placement clocked timed}
}
if {[dict exists $checks $stage]} {
    check_run [dict get $checks $stage]
}

source $::env(STAGE)
