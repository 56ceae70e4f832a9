# Clock arrival at the port registers of a routed layout (DB) at one corner (CORNER), without derates
read_db $::env(DB)
source [file join [file dirname [info script]] corner_libraries.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules -for_timing
unset_timing_derate

# Registers that take a data input port or drive a data output port, by clock
# Clocks, resets and the scan ports reach every register, so they are left out.
set clock_ports {pix_clk cfg_clk}
proc data_port {port} {
    expr {![string match scan_* [get_name $port]] && ![string match *_rst_n [get_name $port]]
        && [get_name $port] ni {pix_clk cfg_clk}}
}
set inputs [lmap port [all_inputs] { if {![data_port $port]} continue; set port }]
set outputs [lmap port [all_outputs] { if {![data_port $port]} continue; set port }]
set registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    lappend registers [get_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    lappend registers [get_name [get_cells -of_objects $pin]]
}
set registers [lsort -unique $registers]
foreach clock $clock_ports {
    set arrivals {}
    foreach register $registers {
        set pin [get_pins -quiet $register/CLK]
        if {[llength $pin] == 0 || ![string match SDF* [get_property [get_cells $register] ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival > 1e6} continue
        if {[get_name [lindex [get_property $pin clocks] 0]] ne $clock} continue
        lappend arrivals $arrival
    }
    if {[llength $arrivals] == 0} { error "no port register on $clock" }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%s %s port registers %d mean %.1f min %.1f max %.1f ps" $::env(CORNER) $clock [llength $arrivals] \
        $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
