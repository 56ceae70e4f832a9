# MILLPOND-SHR layout constraints: functional mode with the scan controls free (ps, fF)

source [file join [file dirname [info script]] func.sdc]

# Scan controls free
# Layout repairs hold once for both modes, so scan_en and scan_mode are released here and every scan link
# (QN to SI) gets hold repair as well. Sign-off times func.sdc and shift.sdc, which hold both by case analysis.
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# Scan controls change only between shift and capture, while the clocks run at the 10 ns shift period, and
# they reach flops of both clocks. They are bounded to half a shift period from their input, with no hold check.
set_input_delay {*}$pix_outside 0 $scan_controls
set_max_delay -ignore_clock_latency 5000 -from $scan_controls
set_false_path -hold -from $scan_controls
# scan_mode also reaches csr_ack through the reset hold of the register port. It is static while the port
# runs, so that path is not timed.
set_false_path -from $scan_controls -to [all_outputs]
