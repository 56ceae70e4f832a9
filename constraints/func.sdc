# MILLPOND-SHR functional mode (ps, fF)

# The 1.25 GHz speed grade sets its own period before it reads this file; nothing else differs.
if {![info exists pix_period]} { set pix_period 841.7 }
set cfg_period 10000.0

# Clocks
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan held off
# Both test controls are tied low in functional use, so the scan multiplexers and clock gate test enables drop out.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set pix_outside [at_mean_arrival pix_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Video in from color correction
set video_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast}]
set_input_delay {*}$pix_outside -max 380 $video_in
set_input_delay {*}$pix_outside -min 0 $video_in

# Video out to the output formatter
set video_out [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser m_axis_tlast}]
set_output_delay {*}$pix_outside -max 340 $video_out
set_output_delay {*}$pix_outside -min 0 $video_out

# Register port
set csr_in [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set csr_out [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$cfg_outside -max 5000 $csr_in
set_input_delay {*}$cfg_outside -min 0 $csr_in
set_output_delay {*}$cfg_outside -max 5000 $csr_out
set_output_delay {*}$cfg_outside -min 0 $csr_out

# Scan ports, chains 0 to 7 on pix_clk and 8 and 9 on cfg_clk
set pix_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set pix_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set cfg_scan_in [get_ports {scan_in[8] scan_in[9]}]
set cfg_scan_out [get_ports {scan_out[8] scan_out[9]}]
set_input_delay {*}$pix_outside -max [expr {0.4 * $pix_period}] $pix_scan_in
set_input_delay {*}$pix_outside -min 0 $pix_scan_in
set_output_delay {*}$pix_outside -max [expr {0.4 * $pix_period}] $pix_scan_out
set_output_delay {*}$pix_outside -min 0 $pix_scan_out
set_input_delay {*}$cfg_outside -max [expr {0.4 * $cfg_period}] $cfg_scan_in
set_input_delay {*}$cfg_outside -min 0 $cfg_scan_in
set_output_delay {*}$cfg_outside -max [expr {0.4 * $cfg_period}] $cfg_scan_out
set_output_delay {*}$cfg_outside -min 0 $cfg_scan_out

# Crossings between pix_clk and cfg_clk
# Synchronizer inputs of one clock's domain
proc first_stages {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[string match *first_stage*/D [get_full_name $pin]]} { lappend pins $pin }
    }
    return $pins
}
set shadows [get_pins -hierarchical *shadow*/D]

# Every synchronizer input is bounded to one pix_clk period, so a new level reaches the first stage well before the
# second stage samples it. The two clocks are asynchronous, so hold is not checked there.
set_max_delay -ignore_clock_latency $pix_period -from [get_clocks cfg_clk] -to [first_stages pix_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [first_stages pix_clk]
set_max_delay -ignore_clock_latency $pix_period -from [get_clocks pix_clk] -to [first_stages cfg_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [first_stages cfg_clk]

# Only the working registers on cfg_clk feed a shadow's D. They are stable from COMMIT until the acknowledge
# returns, and the shadows load only after the request has passed its synchronizer, so one pix_clk period
# keeps the data well ahead of the load.
set_max_delay -ignore_clock_latency $pix_period -from [get_clocks cfg_clk] -to $shadows
set_false_path -hold -from [get_clocks cfg_clk] -to $shadows

# The resets are asserted without regard to either clock and enter only the first stage of their own synchronizer.
# Their input delay only gives the bound a start; the bound replaces the clock's check.
set_input_delay {*}$pix_outside 0 [get_ports pix_rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency $pix_period -from [get_ports pix_rst_n] -to [first_stages pix_clk]
set_false_path -hold -from [get_ports pix_rst_n] -to [first_stages pix_clk]
set_max_delay -ignore_clock_latency $cfg_period -from [get_ports cfg_rst_n] -to [first_stages cfg_clk]
set_false_path -hold -from [get_ports cfg_rst_n] -to [first_stages cfg_clk]
# cfg_rst_n also enters its synchronizer on pix_clk, which clears the pix side's receivers of cfg-side levels.
set_max_delay -ignore_clock_latency $pix_period -from [get_ports cfg_rst_n] -to [first_stages pix_clk]
set_false_path -hold -from [get_ports cfg_rst_n] -to [first_stages pix_clk]
