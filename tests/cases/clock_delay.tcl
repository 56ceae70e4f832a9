# Four delay cells in front of the clock pin of pix_clk's latest flop (an edit for flow/check_clocks.tcl)
set latest [lindex [lsort -real -index 1 [lindex [sink_latencies pix_clk] 0]] end 2]
set pin [get_pins $latest]
for {set count 0} {$count < 4} {incr count} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin -buffer_name clock_delay
}
if {!$routed} { estimate_parasitics -placement }
puts "four delay cells before $latest"
