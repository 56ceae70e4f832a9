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

# Units
# The derivative's top level holds the base's as u_core, so its unit names carry that prefix.
set unit_prefix [expr {[dict get $level_settings core_instance] eq "" ? "" : "[dict get $level_settings core_instance]."}]
