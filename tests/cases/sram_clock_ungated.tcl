# A buffer between the first line-store SRAM and its clock gate (an edit for flow/check_clocks.tcl)
set pin [get_pins u_envelope.u_line_store.g_bank\[0\].u_sram.u_macro/clk]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pin -buffer_name sram_clock_buffer
if {!$routed} { estimate_parasitics -placement }
puts "a buffer drives [get_full_name $pin]"
