# Four delay cells in front of the clock gate of the first line-store SRAM (an edit for flow/check_clocks.tcl)
set gate [get_pins u_envelope.u_line_store.g_bank\[0\].u_sram.u_macro_gate.u_icg/CLK]
for {set count 0} {$count < 4} {incr count} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $gate -buffer_name sram_clock_delay
}
if {!$routed} { estimate_parasitics -placement }
puts "four delay cells before [get_full_name $gate]"
