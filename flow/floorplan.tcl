# Floorplan: outline, SRAM row, pins and tap cells
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] levels.tcl]

read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)

# Outline
# Sizes snap to the site (0.054 um) and to eight rows, which puts an SRAM flush with the top on its pin tracks.
set site_width 0.054
set row_height 0.27
set core_width [expr {round([dict get $level_settings core_width] / $site_width) * $site_width}]
set core_height [expr {round([dict get $level_settings core_height] / $row_height / 8) * 8 * $row_height}]
set margin [expr {8 * $row_height}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# SRAM row
# Found by master and name. Each pair faces one channel, the west SRAM mirrored so its pins (west edge in the
# LEF) turn east. A store's odd SRAM (the coarsest, and the derivative's last coarse row) keeps R0 and gets a
# channel of its own on its west side.
set channel 12.0
set sram_width 16.72
set sram_height 84.0
set sram_bottom [expr {$core_top - $sram_height}]
set stores {line_store {} coarsest_store {} coarse_store {}}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set name [$inst getName]
    if {![regexp {(coarsest_store|coarse_store|line_store)} $name -> store]} {
        error "SRAM $name belongs to no known store"
    }
    set bank 0
    regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank
    dict lappend stores $store [list $bank $name]
}
dict for {store count} [dict get $level_settings srams] {
    if {[llength [dict get $stores $store]] != $count} {
        error "found [llength [dict get $stores $store]] SRAMs of $store, expected $count"
    }
}

set x $core_left
foreach store {line_store coarsest_store coarse_store} {
    set banks [lsort -integer -index 0 [dict get $stores $store]]
    foreach {west east} $banks {
        if {$east eq ""} {
            set x [expr {$x + $channel}]
            place_macro -macro_name [lindex $west 1] -location [list $x $sram_bottom] -orientation R0
            set x [expr {$x + $sram_width}]
            continue
        }
        place_macro -macro_name [lindex $west 1] -location [list $x $sram_bottom] -orientation MY
        set x [expr {$x + $sram_width + $channel}]
        place_macro -macro_name [lindex $east 1] -location [list $x $sram_bottom] -orientation R0
        set x [expr {$x + $sram_width}]
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Pins
# Every layout keeps the base's pins: PIN_TABLE names the table of the pins that the pin placer gave the
# base up to release 1.2 (flow/pin_table.py), and each pin takes its layer and box from it, and its status
# where the table says FIXED (FIRM in the database). The placer below runs only where no table is named, and it follows the
# netlist, so a changed netlist moves pins.
if {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne ""} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    if {[$block getDbUnitsPerMicron] != 1000} { error "pin table: boxes are in units of 1/1000 um" }
    set placed 0
    foreach line [split [read [open $::env(PIN_TABLE)]] \n] {
        if {[string trim $line] eq "" || [string match "#*" $line]} continue
        lassign $line name layer_name x1 y1 x2 y2 status
        set bterm [$block findBTerm $name]
        set layer [$tech findLayer $layer_name]
        if {$bterm eq "NULL" || $layer eq "NULL"} { error "pin table: no port or layer for '$line'" }
        if {[llength [$bterm getBPins]]} { error "pin table: $name is listed twice" }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
        incr placed
    }
    foreach bterm [$block getBTerms] {
        if {[llength [$bterm getBPins]] == 0} { error "pin table: no place for [$bterm getName]" }
    }
    puts "pins from $::env(PIN_TABLE): $placed"
} else {
    # Pins
    # Video runs west to east through the logic strip under the SRAM row; the rest sits on the south edge.
    # Where the SRAM row ends short of the east edge, the outputs take the east edge's full height.
    set strip_top [expr {$sram_bottom - 2.0}]
    set video_in {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast}
    set video_out {m_axis_tvalid m_axis_tdata[*] m_axis_tuser m_axis_tlast}
    set_io_pin_constraint -pin_names [get_ports $video_in] -region "left:$core_bottom-$strip_top"
    if {[dict get $level_settings east_pins] eq "full"} {
        set_io_pin_constraint -pin_names [get_ports $video_out] -region "right:$core_bottom-$core_top"
    } else {
        set_io_pin_constraint -pin_names [get_ports $video_out] -region "right:$core_bottom-$strip_top"
    }
    set south [get_ports {csr_* pix_rst_n cfg_clk cfg_rst_n scan_en scan_mode}]
    set_io_pin_constraint -pin_names $south -region bottom:*
    set die_middle [expr {($core_right + $margin) / 2.0}]
    # Fixed pins get the pin placer's own size, one M5 wire wide at the minimum area. A wider one breaks the M5
    # width table at routing.
    place_pin -pin_name pix_clk -layer M5 -location [list $die_middle 0.0] -pin_size {0.024 0.084} -force_to_die_boundary

    # Scan pins
    # Chains are stitched later in vertical stripes, eight across the strip for pix_clk and two for cfg_clk.
    # Each chain climbs the west half of its stripe and comes back down the east half, so its scan_in goes a
    # quarter of the way into the stripe and its scan_out three quarters.
    foreach {first count} {0 8 8 2} {
        set stripe [expr {$core_width / $count}]
        for {set index 0} {$index < $count} {incr index} {
            set chain [expr {$first + $index}]
            set left [expr {$core_left + $index * $stripe}]
            place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$left + 0.25 * $stripe}] 0.0] \
                -pin_size {0.024 0.084} -force_to_die_boundary
            place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$left + 0.75 * $stripe}] 0.0] \
                -pin_size {0.024 0.084} -force_to_die_boundary
        }
    }
    # The derivative's west edge under the SRAM row is too short for 51 inputs at the base's 0.864 um, so its
    # pins sit on every twelfth M4 track (0.576 um) instead of every eighteenth.
    place_pins -hor_layers M4 -ver_layers M5 -min_distance [dict get $level_settings pin_spacing]
}

# Tap cells
# The halo keeps a 2 um keep-out round every SRAM.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2.0 -halo_width_y 2.0

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
