# Setup cones of a routed layout at SS
# Env: DEF, SPEF (sign-off's parasitics, or empty for the layout's own extraction), LIBERTY (Liberty files),
# SDC, WINDOW (ps over the worst), ENDPOINTS (a file of further endpoint pins to time, or empty), OUT (TSV).
# The layout is read as sign-off reads it, from its DEF, and timed on the open timer, which gives sign-off's
# slacks to a tenth of a picosecond.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
        asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_SRAM_1x_220121a.lef fakeram_256x128.lef} {
    read_lef $lef_dir/$lef
}
foreach library $::env(LIBERTY) { read_liberty $library }
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules -for_timing
}

proc vt_of {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { return [dict get {SL SLVT L LVT R RVT} $vt] }
    return -
}

# Path of one endpoint, start to end
# The pins come from the path end back to its start. Each output pin starts a stage: its cell's delay and
# the wire to the next input.
# Arrivals are read off the pins only after the path end's own figures, since reading one can end it.
proc cone {path_end} {
    set capture [expr {[$path_end target_clk_delay] * 1e12}]
    set arrival [expr {[$path_end data_arrival_time] * 1e12}]
    set setup [expr {[$path_end margin] * 1e12}]
    set slack [expr {[$path_end slack] * 1e12}]
    set endpoint [get_full_name [$path_end pin]]
    set pins [lreverse [[$path_end path] pins]]
    set start -1
    foreach pin $pins {
        incr start
        if {[string match {SDF*} [get_property [$pin instance] ref_name]]} break
    }
    if {$start >= [llength $pins] - 1} { error "no launch register on the path to $endpoint" }
    set pins [lrange $pins $start end]
    set launch [get_property [lindex $pins 0] arrival_max_rise]
    set counts [dict create SLVT 0 LVT 0 RVT 0 adders 0]
    set widest 0
    set widest_stage ""
    set widest_delay 0.0
    set swappable {}
    set cells {}
    set wire 0.0
    for {set i 1} {$i < [llength $pins] - 1} {incr i} {
        set pin [lindex $pins $i]
        if {[get_property $pin direction] ne "output"} continue
        set inst [$pin instance]
        set master [get_property $inst ref_name]
        set wire [expr {$wire + [get_property [lindex $pins [expr {$i + 1}]] arrival_max_rise] - [get_property $pin arrival_max_rise]}]
        if {$i == 1} continue
        lappend cells [get_full_name $inst]
        dict incr counts [vt_of $master]
        if {[string match FA* $master] || [string match HA* $master]} { dict incr counts adders }
        if {[vt_of $master] ne "SLVT"} { lappend swappable [get_full_name $inst] $master }
        set fanout [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]]
        set before [get_property [lindex $pins [expr {$i - 1}]] arrival_max_rise]
        set after [get_property [lindex $pins [expr {$i + 1}]] arrival_max_rise]
        if {$fanout > $widest} {
            set widest $fanout
            set widest_stage "[get_full_name $inst] ($master)"
            set widest_delay [expr {$after - $before}]
        }
    }
    list start [get_full_name [lindex $pins 0]] launch $launch capture $capture \
        data [expr {$arrival - $launch}] \
        setup $setup slack $slack \
        slvt [dict get $counts SLVT] lvt [dict get $counts LVT] rvt [dict get $counts RVT] \
        adders [dict get $counts adders] fanout $widest fanout_stage $widest_stage \
        fanout_delay $widest_delay wire $wire swappable $swappable cells $cells
}

# A report searches the paths anew, so no path end of an earlier search may be used after it.
proc reconvergence_credit {pin} {
    sta::redirect_string_begin
    report_checks -path_delay max -to $pin -format full -digits 2
    set report [sta::redirect_string_end]
    if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $report -> credit]} { set credit 0.0 }
    return $credit
}

proc worst_path_to {pin} {
    lindex [find_timing_paths -path_delay max -to [get_pins $pin] -group_path_count 1 -endpoint_path_count 1] 0
}

# Threshold voltage that synthesis gave each cell (SYNTHESIS_VT: lines of instance and L, R or SL), if known
set synthesis_vt [dict create]
if {[info exists ::env(SYNTHESIS_VT)] && $::env(SYNTHESIS_VT) ne ""} {
    foreach line [split [string trim [read [open $::env(SYNTHESIS_VT)]]] \n] { dict set synthesis_vt {*}$line }
}

# Endpoints in the window
set worst [worst_slack -max]
set limit [expr {$worst + $::env(WINDOW)}]
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $limit -sort_by_slack] {
    lappend endpoints [get_full_name [[$path_end path] pin]]
}
puts [format "worst %.1f ps, %d endpoints up to %.1f ps" $worst [llength $endpoints] $limit]
if {$::env(ENDPOINTS) ne ""} {
    foreach line [split [string trim [read [open $::env(ENDPOINTS)]]] \n] {
        if {$line ni $endpoints} { lappend endpoints $line }
    }
}

# Each cone, and its slack with its path's cells at SLVT
# The swap is undone before the next cone, so each figure stands alone.
set out [open $::env(OUT) w]
puts $out [join {endpoint start slack launch capture launch_less_capture crpr data wire setup slvt lvt rvt adders
    fanout fanout_stage fanout_delay slack_at_slvt vt_changed slack_at_synthesis_vt} \t]
foreach endpoint $endpoints {
    if {[llength [get_pins -quiet $endpoint]] == 0} {
        puts $out "$endpoint\tabsent"
        continue
    }
    set figures [cone [worst_path_to $endpoint]]
    dict set figures crpr [reconvergence_credit $endpoint]
    set swapped {}
    foreach {inst master} [dict get $figures swappable] {
        regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} fast
        if {[llength [get_lib_cells -quiet */$fast]]} {
            replace_cell $inst $fast
            lappend swapped $inst $master
        }
    }
    set at_slvt [expr {[[worst_path_to $endpoint] slack] * 1e12}]
    foreach {inst master} $swapped { replace_cell $inst $master }
    set swapped {}
    foreach inst [dict get $figures cells] {
        if {![dict exists $synthesis_vt $inst]} continue
        set master [get_property [get_cells $inst] ref_name]
        regsub {_ASAP7_75t_(L|R|SL)$} $master _ASAP7_75t_[dict get $synthesis_vt $inst] given
        if {$given ne $master} {
            replace_cell $inst $given
            lappend swapped $inst $master
        }
    }
    set at_synthesis_vt [expr {[[worst_path_to $endpoint] slack] * 1e12}]
    set vt_changed [expr {[llength $swapped] / 2}]
    foreach {inst master} $swapped { replace_cell $inst $master }
    dict with figures {
        puts $out [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%d\t%d\t%d\t%d\t%d\t%s\t%.1f\t%.1f\t%d\t%.1f" \
            $endpoint $start $slack $launch $capture [expr {$launch - $capture}] $crpr $data $wire $setup $slvt $lvt \
            $rvt $adders $fanout $fanout_stage $fanout_delay $at_slvt $vt_changed $at_synthesis_vt]
    }
}
close $out
