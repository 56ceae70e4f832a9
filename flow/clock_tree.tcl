# Clock trees, repair behind them and hold at the fast corner
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
read_db $build/6_place.odb
set fast_corner 1
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] levels.tcl]
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Clock wires are estimated on M5, where the trunks run; the platform's mean value is far too resistive.
set_wire_rc -clock -layer M5

# The envelope unit keeps its padding through legalization.
set_placement_padding -instances [get_cells ${unit_prefix}u_envelope.*] -left 1 -right 1

# SRAM clocks off the tree
# Each SRAM is clocked through its own clock gate (u_macro_gate in its wrapper), which must drive its clock
# pin alone. The tree builder would give the gates a macro tree of their own, far earlier than the
# registers, so their clock inputs are taken off here; each gate then takes the place of a pin buffer on the
# SRAM branch once the tree stands.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set srams {}
set sram_gates [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set clock_net [[$inst findITerm clk] getNet]
    if {$clock_net eq "NULL"} { error "[$inst getName] has no clock" }
    set gate [driver_of $clock_net]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "[$inst getName] is clocked from [$clock_net getName], which no clock gate drives"
    }
    if {[llength [$clock_net getITerms]] != 2} {
        error "the clock gate [$gate getName] of [$inst getName] drives more than the SRAM"
    }
    set gate_clock [$gate findITerm CLK]
    if {[[$gate_clock getNet] getName] ne "pix_clk"} {
        error "the clock gate [$gate getName] is clocked from [[$gate_clock getNet] getName], not pix_clk"
    }
    $gate_clock disconnect
    $clock_net setSigType CLOCK
    lappend srams $inst
    dict set sram_gates $inst $gate
}

# Trees
# The spare flops are sinks like any other, so they lose dont_touch for the tree builder alone.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_*_flop* [$inst getName]]} { lappend spare_flops $inst; $inst setDoNotTouch 0 }
}
# The builder's skew bound is 60% of the own check's (5% of the pix_clk period): measured at SS on the routed
# layout the tree comes out about a third over the bound, 40.9 ps from a bound of 30 ps on the gated base.
# A respin attempt may only tighten it.
set max_skew [expr {[level_setting tree_skew_share 0.6] * 0.05 * [get_property [get_clocks pix_clk] period]}]

# Register clock gates
# A gate of the smallest drive needs two buffer levels behind it, and the builder then lays every free
# register that much deeper to balance. Where an attempt names a stronger gate, each pix_clk register gate
# takes it and drives one level of leaves where it can.
set register_gate [level_setting register_gate {}]
if {$register_gate ne ""} {
    set upsized 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gate_clock [[$inst findITerm CLK] getNet]
        if {$gate_clock eq "NULL" || [$gate_clock getName] ne "pix_clk"} continue
        if {![$inst swapMaster [[ord::get_db] findMaster $register_gate]]} {
            error "[$inst getName] could not take $register_gate"
        }
        incr upsized
    }
    puts "register clock gates given $register_gate: $upsized"
}

clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
    -buf_list [level_setting tree_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}] \
    -max_skew $max_skew {*}[level_setting tree_options {}]
foreach inst $spare_flops { $inst setDoNotTouch 1 }
estimate_parasitics -placement

# SRAM branch
# The SRAMs get a branch of their own: a trunk buffer beside the root, one buffer for each group of three or
# four neighbouring SRAMs at the foot of their channels, and each SRAM's clock gate beside its clock pin, in
# the place of a pin buffer and with the drive of one: into 30 fF at SS an LVT ICGx8DC rises 2.6 ps later
# than the LVT BUFx12f that stood there, and the RVT ICGx5p33DC 25.6 ps later. That pin lies at the top of
# the macro and loads 25 fF, so it must end a short wire. The trunk joins the clock net (port, root or first
# level) whose arrival brings the SRAMs closest to 40 ps ahead of the registers' mean. The gate's enable
# climbs the channel as data, timed by the gate's own clock-gating check.
set sram_gate_master ICGx8DC_ASAP7_75t_L
proc mean_register_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

proc output_arrival {inst} {
    get_property [get_pins [$inst getName]/Y] arrival_max_rise
}

proc clock_buffer {name master net x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $::block ${name}_clock]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    return $output
}

set root_buffer ""
foreach iterm [[$block findNet pix_clk] getITerms] {
    if {[$iterm isInputSignal]} { set root_buffer [$iterm getInst] }
}
set root_net [[$root_buffer findITerm Y] getNet]
set candidates [list [$block findNet pix_clk] [get_property [get_pins [$root_buffer getName]/A] arrival_max_rise]]
lappend candidates $root_net [output_arrival $root_buffer]
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend candidates [[$inst findITerm Y] getNet] [output_arrival $inst]
    }
}

lassign [$root_buffer getLocation] root_x root_y
set foot [expr {double([[[lindex $srams 0] getBBox] yMin]) / $units - 3.0}]
set trunk [clock_buffer sram_clock_trunk BUFx24_ASAP7_75t_L $root_net [expr {double($root_x) / $units}] $foot]
set row [lsort -integer -index 1 [lmap sram $srams { list $sram [lindex [[$sram findITerm clk] getAvgXY] 1] }]]
if {[tcl::mathop::+ {*}[dict get $level_settings sram_groups]] != [llength $srams]} {
    error "SRAM clock groups [dict get $level_settings sram_groups] do not cover [llength $srams] SRAMs"
}
set index 0
foreach size [dict get $level_settings sram_groups] {
    set group [lrange $row $index [expr {$index + $size - 1}]]
    set middle 0.0
    foreach entry $group { set middle [expr {$middle + [lindex $entry 1] / double($units) / $size}] }
    set branch [clock_buffer sram_clock_branch_$index [level_setting sram_group_buffer BUFx16f_ASAP7_75t_L] $trunk $middle $foot]
    foreach entry $group {
        set sram [lindex $entry 0]
        lassign [[$sram findITerm clk] getAvgXY] ok pin_x pin_y
        set side [expr {[$sram getOrient] eq "MY" ? 2.5 : -2.5}]
        set gate [dict get $sram_gates $sram]
        if {![$gate swapMaster [[ord::get_db] findMaster $sram_gate_master]]} {
            error "[$gate getName] could not take $sram_gate_master"
        }
        $gate setLocation [expr {round($pin_x + $side * $units)}] [expr {round($pin_y - 1.0 * $units)}]
        $gate setPlacementStatus PLACED
        [$gate findITerm CLK] connect $branch
    }
    incr index $size
}

# Wide SRAM branch
# The branch's long wires keep their delay at FF while the registers' tree speeds up, and the lead there
# is what their inputs' hold needs. Where the level asks for it, the trunk and group nets take a rule of
# wider wires on the clock layers.
set branch_rule [level_setting sram_branch_rule {}]
if {[llength $branch_rule]} {
    create_ndr -name SRAM_BRANCH {*}$branch_rule
    set trimmed [level_setting sram_trimmed_group {}]
    foreach net [$block getNets] {
        if {![string match sram_clock_*_clock [$net getName]]} continue
        if {$trimmed ne "" && [$net getName] eq "sram_clock_branch_${trimmed}_clock"} continue
        assign_ndr -ndr SRAM_BRANCH -net [$net getName]
    }
}

estimate_parasitics -placement

set trunk_input [[driver_of $trunk] findITerm A]
set sram_mean 0.0
foreach sram $srams {
    set sram_mean [expr {$sram_mean + [get_property [get_pins [$sram getName]/clk] arrival_max_rise] / [llength $srams]}]
}
set branch_delay [expr {$sram_mean - [output_arrival $root_buffer]}]
set target [expr {[mean_register_arrival pix_clk] - [level_setting sram_lead_aim 40.0] - $branch_delay}]
set best $root_net
set best_error 1e9
dict for {net arrival} $candidates {
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} { set best $net; set best_error $error }
}
if {$best ne $root_net} {
    $trunk_input disconnect
    $trunk_input connect $best
}
estimate_parasitics -placement

set register_mean [mean_register_arrival pix_clk]
set file [open $reports/sram_clocks.txt w]
puts $file [format "registers of pix_clk: mean arrival %.1f ps" $register_mean]
puts $file "trunk buffer input: [$best getName]"
puts $file [format "%-52s %10s %8s  %s" SRAM arrival_ps lead_ps "branch"]
foreach sram $srams {
    set name [$sram getName]
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set branch [[[$sram findITerm clk] getNet] getName]
    puts $file [format "%-52s %10.1f %8.1f  %s" $name $arrival [expr {$register_mean - $arrival}] $branch]
}
close $file

# Small gated clocks
# A clock gate with only a few registers can be left without a buffer of the tree, and the registers then
# hang on the gate's output alone. Each such net gets one buffer, so that every register has a tree.
set gated 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { incr registers }
    }
    if {$registers == 0} continue
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [$net getName] -buffer_name gated_clock_buffer -net_name gated_clock_net
    incr gated
}
puts "gated clocks given a buffer: $gated"

# Timing behind the tree
# The constraints are read again so that the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
if {[level_setting keep_synthesis_vt 0]} { set_opt_config -keep_sizing_vt 0 }
repair_design
repair_timing -setup -setup_margin [lindex [level_setting setup_margins {5 0}] 0]
# The repair sizes down the loads of late nets, and a long net can then miss its slew limit.
if {[level_setting repair_design_after_setup 0]} { repair_design }

# Hold at the fast corner
# Scan links and SRAM inputs take most of the hold cells. The delay cells are let in here.
unset_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin [lindex [level_setting hold_margins {10 5}] 0]
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
puts "hold cells: $hold_cells"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
set file [open $reports/clock_tree.txt w]
puts $file "hold cells: $hold_cells"
puts $file "clock gates given a buffer: $gated"
close $file
report_clock_skew -corner slow -digits 1 >> $reports/clock_tree.txt
report_clock_skew -hold -corner fast -digits 1 >> $reports/clock_tree.txt
report_clock_latency -corner slow -digits 1 >> $reports/clock_tree.txt
report_tns -digits 1 >> $reports/clock_tree.txt
report_worst_slack -max -digits 1 >> $reports/clock_tree.txt
report_worst_slack -min -digits 1 >> $reports/clock_tree.txt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $reports/clock_tree_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $reports/clock_tree_hold.txt

# scan_en tree
# The port reaches every scan flop and clock gate, and must do so through a tree of buffers or of inverter
# pairs, as repair leaves it.
set scan_buffers 0
set widest 0
set nets [list [$block findNet scan_en]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set widest [expr {max($widest, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || !([string match BUF* $master] || [string match INV* $master])} continue
        incr scan_buffers
        lappend nets [[$inst findITerm Y] getNet]
    }
}
puts "scan_en: $scan_buffers buffers and inverters, at most $widest pins on a net"
set file [open $reports/clock_tree.txt a]
puts $file "scan_en: $scan_buffers buffers and inverters, at most $widest pins on a net"
close $file
if {$scan_buffers == 0 || $widest > 100} { error "scan_en has no buffer tree" }

write_db $build/7_cts.odb
write_def $build/7_cts.def
