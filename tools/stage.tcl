# One layout stage, ended by the checks that fit it
# The stage script comes in STAGE. Under --no-guess a name that the constraints can't find, or a value the
# layout tool would have to guess, stops the run.
set stage [file rootname [file tail $::env(STAGE)]]

# Pulse widths and slews are judged only once the clock tree exists, so the placement stages leave out
# 'limits'; 'setup' is left to the reports, since a placed design may still miss by a little. Scan inputs
# are open from the swap until the chains are stitched, so global placement leaves out 'timed'. Setup and
# hold must be met on the global routes, so that a design that misses stops before detailed routing.
set checks {
    floorplan {clocked timed}
    power {power_grid}
    global_place {clocked}
    detail_place {placement clocked timed}
    report {placement clocked timed}
    clock_tree {placement clocked timed limits}
    global_route {placement clocked timed limits setup hold}
    detail_route {placement routed route_violations antennas clocked timed}
}

# Stages from the clock tree on read the fast corner too. The SRAM's one typical view is read for both
# corners (STA-1140), and the fast RVT library's XOR and XNOR cells carry an arc group that the slow ones
# lack and that is passed by (STA-1122). The checks at the end name no corner and take the first, the slow
# one (STA-1556); the stage scripts report hold at the fast corner themselves.
set allowed {}
if {$stage in {clock_tree global_route detail_route}} {
    set allowed {STA-1140 STA-1122 STA-1556}
}

# The router holds no metal density rule of the technology LEF (DRT-9890); the block gets no metal fill, as
# a stock block does, and density is left to the sign-off decks. ASAP7 has no antenna rules, which
# check_antennas reports (ANT-9700) while it still runs.
if {$stage eq "detail_route"} {
    lappend allowed DRT-9890 ANT-9700
}

if {[dict exists $checks $stage]} {
    check_run -allow $allowed [dict get $checks $stage]
}

source $::env(STAGE)
