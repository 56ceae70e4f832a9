# The clock gate of the first line-store SRAM taken onto the clock port (an edit for flow/check_clocks.tcl)
set gate [[ord::get_db_block] findInst u_envelope.u_line_store.g_bank\[0\].u_sram.u_macro_gate.u_icg]
set clock_pin [$gate findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[ord::get_db_block] findNet pix_clk]
if {!$routed} { estimate_parasitics -placement }
puts "[$gate getName] clocked from the port"
