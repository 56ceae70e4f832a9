# Skew and insertion delay of pix_clk and cfg_clk in one corner (CORNER) and mode (MODE, SDC)
read_db $::env(DB)
source [file join [file dirname [info script]] levels.tcl]
source [file join [file dirname [info script]] corner_libraries.tcl]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC)

# Parasitics
# A routed database is extracted with the platform's rules, which hold one RC model for every corner. Before
# routing the wires are estimated from placement, with clock wires on M5 as the tree is built.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules -for_timing
    set parasitics extracted
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics placement
}

# The tree is measured as built, so the SDC's OCV derates are taken off here. Sign-off timing applies them.
unset_timing_derate

# Targets, ps
# Skew is held to 5% of the pixel period. Insertion is held to half of it, so that the 5% early and late
# derates on the tree cost at most another 5% of the period. cfg_clk's tree spans the same strip and gets
# the same figures. CLOCK_TARGETS gives skew and insertion, 42 and 420 at 841.7 ps and 40 and 400 for the
# 800 ps grade.
if {![info exists ::env(CLOCK_TARGETS)] || [llength $::env(CLOCK_TARGETS)] != 2} {
    error "CLOCK_TARGETS must give the skew and insertion targets in ps"
}
lassign $::env(CLOCK_TARGETS) skew_target insertion_target
set targets [dict create]
foreach clock {pix_clk cfg_clk} {
    dict set targets $clock [dict create skew $skew_target insertion $insertion_target]
}

# Latency of every sink
# Flops set the skew. SRAMs are clocked ahead of the flops on purpose, so they count only for insertion.
proc sink_latencies {clock} {
    set flops {}
    set srams {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
            error "no arrival of $clock at [get_full_name $pin]"
        }
        if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
            lappend srams [list $early $late [get_full_name $pin]]
        } else {
            lappend flops [list $early $late [get_full_name $pin]]
        }
    }
    return [list $flops $srams]
}

if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    source $::env(EDIT)
}

set failures 0
set sinks 0
set rows [open $::env(ROWS) w]
foreach clock {pix_clk cfg_clk} {
    lassign [sink_latencies $clock] flops srams
    incr sinks [expr {[llength $flops] + [llength $srams]}]
    if {[llength $flops] == 0} { error "no flops on $clock" }
    set first [lindex [lsort -real -index 0 $flops] 0]
    set last [lindex [lsort -real -index 1 $flops] end]
    set skew [expr {[lindex $last 1] - [lindex $first 0]}]
    set insertion [lindex $last 1]
    set sram_range "-"
    if {[llength $srams]} {
        set sram_first [lindex [lsort -real -index 0 $srams] 0 0]
        set sram_last [lindex [lsort -real -index 1 $srams] end 1]
        set insertion [expr {max($insertion, $sram_last)}]
        set sram_range [format "%.1f-%.1f" $sram_first $sram_last]
    }

    set skew_target [dict get $targets $clock skew]
    set insertion_target [dict get $targets $clock insertion]
    set verdict pass
    if {$skew > $skew_target || $insertion > $insertion_target} {
        set verdict FAIL
        incr failures
    }
    puts $rows [format "%-4s %-6s %-8s %6d %5d %8.1f %9.1f %8.1f %6d %9d %-14s %-10s %s" \
        $::env(CORNER) $::env(MODE) $clock [llength $flops] [llength $srams] [lindex $first 0] $insertion \
        $skew $skew_target $insertion_target $sram_range $parasitics $verdict]
    puts [format "%s %s %s %s: skew %.1f ps (target %d), insertion %.1f ps (target %d), latest %s" \
        $verdict $::env(CORNER) $::env(MODE) $clock $skew $skew_target $insertion $insertion_target [lindex $last 2]]
}
close $rows

# SRAM clocks behind their gates
# Every SRAM clock pin must be driven by its own clock gate. The branch aims the SRAMs 40 ps ahead of the
# registers' mean, and the bounds are a guard band on that aim: up to the skew target more lead, and at most
# half the skew target behind the mean, since the branch's long wires keep their delay at FF while the
# registers' tree speeds up. The spread is taken on the same late arrivals and held to the window's width.
set sram_rows [open $::env(SRAM_ROWS) w]
lassign [sink_latencies pix_clk] flops srams
set register_mean 0.0
foreach flop $flops { set register_mean [expr {$register_mean + [lindex $flop 1] / [llength $flops]}] }
set lead_low [expr {-$skew_target / 2.0}]
set lead_high [expr {40.0 + $skew_target}]
set sram_skew_target [expr {$lead_high - $lead_low}]
set sram_verdict pass
set leads {}
foreach sram $srams {
    lassign $sram early late name
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"]
    set driver_cell [get_property [get_property $driver instance] ref_name]
    if {![string match ICG* $driver_cell]} {
        puts "FAIL $::env(CORNER) $::env(MODE): $name is driven by $driver_cell, not by a clock gate"
        set sram_verdict FAIL
    }
    set lead [expr {$register_mean - $late}]
    lappend leads $lead
    puts [format "%s %s SRAM lead %6.1f ps %s" $::env(CORNER) $::env(MODE) $lead $name]
    if {$lead < $lead_low || $lead > $lead_high} {
        puts [format "FAIL %s %s: %s leads the registers by %.1f ps, outside %.0f to %.0f ps" \
            $::env(CORNER) $::env(MODE) $name $lead $lead_low $lead_high]
        set sram_verdict FAIL
    }
}
set sram_count [tcl::mathop::+ {*}[dict values [dict get $level_settings srams]]]
if {[llength $srams] != $sram_count} {
    puts "FAIL $::env(CORNER) $::env(MODE): [llength $srams] SRAM clock pins on pix_clk, not $sram_count"
    set sram_verdict FAIL
    lappend leads 0.0
}
set sram_skew [expr {[lindex [lsort -real -index 1 $srams] end 1] - [lindex [lsort -real -index 1 $srams] 0 1]}]
if {$sram_skew > $sram_skew_target} {
    puts [format "FAIL %s %s: SRAM clock skew %.1f ps over %.0f ps" $::env(CORNER) $::env(MODE) $sram_skew \
        $sram_skew_target]
    set sram_verdict FAIL
}
if {$sram_verdict ne "pass"} { incr failures }
puts $sram_rows [format "%-4s %-6s %5d %8.1f %8.1f %9s %8.1f %6.0f %s" $::env(CORNER) $::env(MODE) \
    [llength $srams] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] \
    [format "%.0f..%.0f" $lead_low $lead_high] $sram_skew $sram_skew_target $sram_verdict]
close $sram_rows

# Every register must hang on one of the two clocks
set registers [llength [all_registers -clock_pins]]
if {$sinks != $registers} { error "$sinks of $registers register clock pins are on pix_clk or cfg_clk" }

if {$failures} { exit 1 }
