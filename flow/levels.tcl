# Outline, SRAM row, SRAM clock groups and side pins of each level

# The core height is a whole number of eight-row steps (2.16 um), so that an SRAM placed flush with the top
# has its pins on the M4 tracks. The derivative's outline is derived in the Layout flow note.
set level_table {
    millpond_shr {
        core_width 372.8
        core_height 151.2
        srams {line_store 8 coarsest_store 1 coarse_store 6}
        channels 8
        sram_groups {4 4 3 4}
        core_instance {}
        pin_spacing 0.864
        east_pins strip
    }
    millpond_shr_4k {
        core_width 300.5
        core_height 123.12
        srams {line_store 4 coarsest_store 1 coarse_store 3}
        channels 5
        sram_groups {4 4}
        core_instance u_core
        pin_spacing 0.576
        east_pins full
    }
}

# Level
# The floorplan names it in LEVEL; later stages and checks find it as the database's top block.
if {[info exists ::env(LEVEL)] && $::env(LEVEL) ne ""} {
    set level $::env(LEVEL)
} elseif {[ord::get_db_block] ne "NULL"} {
    set level [[ord::get_db_block] getName]
} else {
    set level millpond_shr
}
if {![dict exists $level_table $level]} { error "no floorplan settings for level '$level'" }
set level_settings [dict get $level_table $level]

# Respin attempts
# The base's attempts to win back the margin given up in release 1.3 (Layout flow note, "Base respin"), each
# a set of settings on top of the base level's. A trial build names one in RESPIN (make respin-route); no
# default build takes one, so the released layouts keep release 1.5's settings.
set respin_attempts {
    a1 {
        placement_options {-keep_resize_below_overflow 0}
        keep_synthesis_vt 1
        register_gate ICGx8DC_ASAP7_75t_L
        tree_options {-sink_clustering_size 48}
        tree_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
        setup_margins {15 10}
        repair_design_after_setup 1
    }
    a2 {
        placement_options {-keep_resize_below_overflow 0}
        keep_synthesis_vt 1
        setup_margins {15 10}
        repair_design_after_setup 1
    }
    a3 {
        placement_options {-keep_resize_below_overflow 0}
        keep_synthesis_vt 1
        setup_margins {15 10}
        repair_design_after_setup 1
        sram_group_buffer BUFx24_ASAP7_75t_L
    }
    a4 {
        placement_options {-keep_resize_below_overflow 0}
        keep_synthesis_vt 1
        setup_margins {15 10}
        repair_design_after_setup 1
        tree_skew_share 0.48
        sram_branch_rule {-width {M1:M3 *1 M4:M7 *2 M8:Pad *1} -spacing {M1:M3 *1 M4:M7 *2 M8:Pad *1}}
        sram_trimmed_group 8
        sram_lead_aim 60.0
        hold_margins {5 5}
    }
}
if {[info exists ::env(RESPIN)] && $::env(RESPIN) ne ""} {
    if {$level ne "millpond_shr" || ![dict exists $respin_attempts $::env(RESPIN)]} {
        error "no respin attempt '$::env(RESPIN)' for level '$level'"
    }
    set level_settings [dict merge $level_settings [dict get $respin_attempts $::env(RESPIN)]]
}

# Settings that only some levels or attempts give, with the value that the others take
set ::level_settings $level_settings
proc level_setting {name default} {
    if {[dict exists $::level_settings $name]} { return [dict get $::level_settings $name] }
    return $default
}

# Units
# The derivative's top level holds the base's as u_core, so its unit names carry that prefix.
set unit_prefix [expr {[dict get $level_settings core_instance] eq "" ? "" : "[dict get $level_settings core_instance]."}]
