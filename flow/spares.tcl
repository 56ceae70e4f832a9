# Spare cells in islands over the logic area, placed after global placement
set build $::env(BUILD)
read_db $build/4_global.odb
source [file join [file dirname [info script]] spare_plan.tcl]
source [file join [file dirname [info script]] levels.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc dbu {um} { expr {round($um * $::units)} }
proc um {value} { expr {double($value) / $::units} }

# What an island must avoid
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keep_out [dbu 2.0]
set edge [dbu 3.0]

set macros {}
set taps {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[$inst getPlacementStatus] in {FIXED LOCKED FIRM}} {
        dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Envelope bins of the density check, 40 rows square
# The check holds every bin with an envelope cell under 65%. An island may go into such a bin only while the
# bin, island included, stays at 45% or less at global placement: the tree and repair added 4 points in the
# base, and legalization spreads a bin's cells by a few more.
set bin [expr {40 * $row_height}]
set envelope_limit 0.45
set bin_free {}
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x / $bin + 1) * $bin}]} {
        set end [expr {min([$box xMax], ($x / $bin + 1) * $bin)}]
        dict incr bin_free [list [expr {$x / $bin}] [expr {[$box yMin] / $bin}]] [expr {($end - $x) * [$box dy]}]
    }
}
set bin_used {}
set envelope_bins {}
set registers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
    if {![[$inst getMaster] isBlock]} { dict incr bin_used $key [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}] }
    if {[string match ${::unit_prefix}u_envelope.* [$inst getName]]} { dict set envelope_bins $key 1 }
    if {[string match SDFH* $master] || [string match DFF* $master]} { lappend registers [list $x $y [$inst getName]] }
}

# A register that global placement left over an SRAM can be legalized into the channel on either side or
# below the SRAM row, so it stands for each of those points (west, east and south, clear of every SRAM's
# keep-out) and each must be covered. Taking only the nearest left one register 48 um from any island.
proc inside_macro {x y} {
    foreach macro $::macros {
        lassign $macro xmin ymin xmax ymax
        if {$x > $xmin - $::keep_out && $x < $xmax + $::keep_out && $y > $ymin - $::keep_out && $y < $ymax + $::keep_out} {
            return $macro
        }
    }
    return ""
}

proc clear_of_macros {x y} {
    if {[inside_macro $x $y] eq ""} { return [list [list $x $y]] }
    set points {}
    foreach {dx dy} {-1 0 1 0 0 -1} {
        set px $x
        set py $y
        while {[set macro [inside_macro $px $py]] ne ""} {
            lassign $macro xmin ymin xmax ymax
            if {$dx < 0} { set px [expr {$xmin - $::keep_out - $::site_width}] }
            if {$dx > 0} { set px [expr {$xmax + $::keep_out}] }
            if {$dy < 0} { set py [expr {$ymin - $::keep_out - $::row_height}] }
        }
        if {$px < [$::core xMin] || $px > [$::core xMax] || $py < [$::core yMin]} continue
        lappend points [list $px $py]
    }
    return $points
}

set points {}
foreach register $registers {
    lassign $register x y name
    set candidates [clear_of_macros $x $y]
    set count 0
    foreach point $candidates {
        lappend points [list {*}$point [expr {[llength $candidates] > 1 ? "$name ([incr count])" : $name}]]
    }
}
set registers $points

# Cells of an island, as two rows of masters
proc master {name} {
    set cell [$::db findMaster $name$::spare_suffix]
    if {$cell eq "NULL"} { error "no cell $name$::spare_suffix" }
    return $cell
}

set island_cells {}
dict for {name count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
        lappend island_cells [list $name [expr {$count > 1 ? "${name}_$index" : $name}]]
    }
}
lappend island_cells [list $spare_tie $spare_tie]
set flop_width [[master $spare_flop] getWidth]

# Two rows of about equal width, with room for three spare flops in the second
proc split_rows {cells flops} {
    set rows {{} {}}
    set widths [list 0 [expr {$flops * ($::flop_width + $::site_width)}]]
    foreach cell $cells {
        set width [expr {[[master [lindex $cell 0]] getWidth] + $::site_width}]
        set row [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
        lset rows $row [concat [lindex $rows $row] [list $cell]]
        lset widths $row [expr {[lindex $widths $row] + $width}]
    }
    return [list $rows $widths]
}
lassign [split_rows $island_cells 3] island_rows island_widths

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# Where an island centred near (x, y) fits: the start of each of its two rows, or nothing
set islands {}
proc fit {x y} {
    set base [expr {[$::core yMin] + ($y - [$::core yMin]) / $::row_height * $::row_height}]
    set starts {}
    set box {}
    foreach row {0 1} {
        set row_y [expr {$base + $row * $::row_height}]
        set width [lindex $::island_widths $row]
        set segment ""
        foreach candidate [expr {[dict exists $::segments $row_y] ? [dict get $::segments $row_y] : {}}] {
            if {$x >= [lindex $candidate 0] && $x < [lindex $candidate 1]} { set segment $candidate }
        }
        if {$segment eq ""} { return "" }
        lassign $segment origin high
        set site $::site_width
        set low [expr {max($origin, [$::core xMin] + $::edge)}]
        set low [expr {$origin + ($low - $origin + $site - 1) / $site * $site}]
        set high [expr {min($high, [$::core xMax] - $::edge)}]
        if {$high - $low < $width} { return "" }
        set start [expr {min(max($x - $width / 2, $low), $high - $width)}]
        set start [expr {$origin + ($start - $origin) / $site * $site}]
        foreach tap [expr {[dict exists $::taps $row_y] ? [dict get $::taps $row_y] : {}}] {
            if {[lindex $tap 0] < $start + $width && $start < [lindex $tap 1]} { return "" }
        }
        lappend starts [list $start $row_y [lindex $segment 2]]
        set row_box [list $start $row_y [expr {$start + $width}] [expr {$row_y + $::row_height}]]
        if {$box eq ""} { set box $row_box } else {
            set box [list [expr {min([lindex $box 0], [lindex $row_box 0])}] [lindex $box 1] \
                [expr {max([lindex $box 2], [lindex $row_box 2])}] [lindex $row_box 3]]
        }
    }
    if {[lindex $box 1] < [$::core yMin] + $::edge || [lindex $box 3] > [$::core yMax] - $::edge} { return "" }
    foreach macro $::macros {
        lassign $macro xmin ymin xmax ymax
        set halo [list [expr {$xmin - $::keep_out}] [expr {$ymin - $::keep_out}] [expr {$xmax + $::keep_out}] [expr {$ymax + $::keep_out}]]
        if {[overlaps $box $halo]} { return "" }
    }
    set area [expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
    for {set bx [expr {[lindex $box 0] / $::bin}]} {$bx <= [lindex $box 2] / $::bin} {incr bx} {
        for {set by [expr {[lindex $box 1] / $::bin}]} {$by <= [lindex $box 3] / $::bin} {incr by} {
            set key [list $bx $by]
            if {![dict exists $::envelope_bins $key]} continue
            set used [expr {([dict exists $::bin_used $key] ? [dict get $::bin_used $key] : 0) + $area}]
            if {![dict exists $::bin_free $key] || $used > $::envelope_limit * [dict get $::bin_free $key]} { return "" }
        }
    }
    set spaced [list [expr {[lindex $box 0] - [dbu 1.0]}] [expr {[lindex $box 1] - [dbu 1.0]}] \
        [expr {[lindex $box 2] + [dbu 1.0]}] [expr {[lindex $box 3] + [dbu 1.0]}]]
    foreach island $::islands {
        if {[overlaps $spaced [dict get $island box]]} { return "" }
    }
    return [dict create starts $starts box $box]
}

proc add_island {kind x y} {
    set place [fit $x $y]
    if {$place eq ""} { return 0 }
    lassign [dict get $place box] xmin ymin xmax ymax
    dict incr ::bin_used [list [expr {$xmin / $::bin}] [expr {$ymin / $::bin}]] [expr {($xmax - $xmin) * ($ymax - $ymin)}]
    lappend ::islands [dict merge $place [dict create kind $kind x [expr {($xmin + $xmax) / 2}] y [expr {($ymin + $ymax) / 2}]]]
    return 1
}

# The legal place nearest a point, on a 2 um search grid out to 60 um
proc nearest_place {x y} {
    set step [dbu 2.0]
    for {set ring 0} {$ring <= 30} {incr ring} {
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
                if {[fit [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]] ne ""} {
                    return [list [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]]
                }
            }
        }
    }
    error "no legal island place within 60 um of ([um $x], [um $y])"
}

proc add_near {kind x y} {
    add_island $kind {*}[nearest_place $x $y]
}

# Grid islands
set pitch_x [dbu 31.0]
set pitch_y [dbu 22.4]
for {set column 0} {$column < 12} {incr column} {
    for {set line 0} {$line < 7} {incr line} {
        add_island grid [expr {[$core xMin] + $column * $pitch_x + $pitch_x / 2}] [expr {[$core yMin] + $line * $pitch_y + $pitch_y / 2}]
    }
}

# Dense islands beside the control logic
proc centroid {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

proc unit_cells {pattern} {
    set found {}
    foreach inst [$::block getInsts] { if {[string match $pattern [$inst getName]]} { lappend found $inst } }
    if {![llength $found]} { error "no cell matches $pattern" }
    return $found
}

lassign [centroid [unit_cells ${unit_prefix}u_regport.*]] x y
foreach offset {0 -8 8} { add_near register_port [expr {$x + [dbu $offset]}] $y }
lassign [centroid [unit_cells ${unit_prefix}u_parameter_bank.*]] x y
foreach offset {-4 4} { add_near parameter_bank [expr {$x + [dbu $offset]}] $y }
set outputs {}
foreach inst [unit_cells ${unit_prefix}u_gain.m_axis_*] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend outputs $inst }
}
set outputs [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $outputs]
set third [expr {[llength $outputs] / 3}]
foreach part {0 1 2} {
    set group [lrange $outputs [expr {$part * $third}] [expr {$part == 2 ? "end" : ($part + 1) * $third - 1}]]
    lassign [centroid $group] x y
    add_near output_stage $x $y
}

# Coverage
# While a register lies beyond the reach of every island, one more goes to the legal place nearest it. Where
# that place is still out of reach (a register deep in the envelope unit's bins), the register is settled
# there, and the bound on the finished layout is left to the own check.
proc nearest_island {x y} {
    set nearest 1e12
    foreach island $::islands {
        set nearest [expr {min($nearest, abs($x - [dict get $island x]) + abs($y - [dict get $island y]))}]
    }
    return $nearest
}

set reach [dbu $spare_reach_placed]
set settled {}
for {set round 0} {$round < [llength $registers]} {incr round} {
    set farthest 0
    foreach register $registers {
        if {[dict exists $settled [lindex $register 2]]} continue
        set distance [nearest_island [lindex $register 0] [lindex $register 1]]
        if {$distance > $farthest} { set farthest $distance; set worst $register }
    }
    if {$farthest <= $reach} break
    lassign $worst x y
    lassign [nearest_place $x $y] place_x place_y
    if {abs($place_x - $x) + abs($place_y - $y) <= $reach || $farthest > [dbu $spare_reach]} {
        add_island coverage $place_x $place_y
    }
    if {abs($place_x - $x) + abs($place_y - $y) > $reach} { dict set settled [lindex $worst 2] 1 }
}
if {$farthest > $reach} { error "coverage did not converge: [lindex $worst 2] is [um $farthest] um from an island" }

# Islands are numbered west to east, so that names follow the layout.
set islands [lsort -command {apply {{a b} { expr {[dict get $a x] - [dict get $b x]} }}} $islands]

# Spare flops
# pix_clk: one in each dense island, then every fifth of the others from west to east. cfg_clk: two in each
# register-port island and one in the westmost parameter-bank island.
set flops {}
set pix_left [dict get $spare_flops pix_clk]
set others {}
set index 0
foreach island $islands {
    if {[dict get $island kind] in {register_port parameter_bank output_stage}} {
        dict lappend flops $index pix_flop
        incr pix_left -1
    } else {
        lappend others $index
    }
    incr index
}
for {set offset 0} {$pix_left > 0 && $offset < 5} {incr offset} {
    for {set position $offset} {$pix_left > 0 && $position < [llength $others]} {incr position 5} {
        dict lappend flops [lindex $others $position] pix_flop
        incr pix_left -1
    }
}
if {$pix_left != 0} { error "room for no more than [expr {[dict get $spare_flops pix_clk] - $pix_left}] pix_clk spare flops" }

set cfg_left [dict get $spare_flops cfg_clk]
set parameter_done 0
set index 0
foreach island $islands {
    switch [dict get $island kind] {
        register_port { dict lappend flops $index cfg_flop cfg_flop; incr cfg_left -2 }
        parameter_bank { if {!$parameter_done} { dict lappend flops $index cfg_flop; incr cfg_left -1; set parameter_done 1 } }
    }
    incr index
}
if {$cfg_left != 0} { error "cfg_clk spare flops do not add up: $cfg_left left" }

# Nets that the spare flops join
proc port_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}
set clock_nets [dict create pix_flop [port_net pix_clk] cfg_flop [port_net cfg_clk]]
set scan_enable ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { set scan_enable [[$inst findITerm SE] getNet]; break }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} { error "no scan enable net" }

# Insertion
set listing [open $build/spares.txt w]
puts $listing "# spare islands and cells in database units, written by flow/spares.tcl"
set index 0
set area 0.0
set counts {}
foreach island $islands {
    set id [format %02d $index]
    set island_flops [expr {[dict exists $flops $index] ? [dict get $flops $index] : {}}]
    set tie_net [odb::dbNet_create $block spare_${id}_tie]

    set row 0
    set placed {}
    foreach start [dict get $island starts] {
        lassign $start x y orient
        set cells [lindex $island_rows $row]
        if {$row == 1} {
            set flop_index 0
            foreach kind $island_flops {
                set name [expr {$kind eq "cfg_flop" ? "${kind}_$flop_index" : $kind}]
                if {$kind eq "cfg_flop"} { incr flop_index }
                set cells [linsert $cells 0 [list $spare_flop $name $kind]]
            }
        }
        foreach cell $cells {
            lassign $cell type suffix kind
            set inst [odb::dbInst_create $block [master $type] spare_${id}_$suffix]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            set x [expr {$x + [[$inst getMaster] getWidth] + $site_width}]
            lappend placed [list $inst $kind]
            dict incr counts $type
            set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
        }
        incr row
    }

    foreach entry $placed {
        lassign $entry inst kind
        set type [[$inst getMaster] getName]
        if {$kind ne ""} {
            [$inst findITerm D] connect $tie_net
            [$inst findITerm CLK] connect [dict get $clock_nets $kind]
            [$inst findITerm SE] connect $scan_enable
        } elseif {[string match $spare_tie* $type]} {
            [$inst findITerm L] connect $tie_net
            $inst setDoNotTouch 1
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tie_net }
            }
            $inst setDoNotTouch 1
        }
    }

    $tie_net setDoNotTouch 1

    # The island's box, as built
    set box ""
    foreach entry $placed {
        set cell [[lindex $entry 0] getBBox]
        if {$box eq ""} { set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]] } else {
            set box [list [expr {min([lindex $box 0], [$cell xMin])}] [expr {min([lindex $box 1], [$cell yMin])}] \
                [expr {max([lindex $box 2], [$cell xMax])}] [expr {max([lindex $box 3], [$cell yMax])}]]
        }
    }
    lassign $box xmin ymin xmax ymax
    set centre_x [expr {($xmin + $xmax) / 2}]
    set centre_y [expr {($ymin + $ymax) / 2}]
    puts $listing "island $id [dict get $island kind] $centre_x $centre_y $xmin $ymin $xmax $ymax"
    foreach entry $placed {
        set inst [lindex $entry 0]
        lassign [$inst getLocation] x y
        puts $listing "spare [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] $id"
    }
    lset islands $index [dict merge $island [dict create x $centre_x y $centre_y]]
    incr index
}
close $listing
global_connect

# Summary
set farthest 0
foreach register $registers {
    set farthest [expr {max($farthest, [nearest_island [lindex $register 0] [lindex $register 1]])}]
}
set kinds {}
foreach island $islands { dict incr kinds [dict get $island kind] }
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
file mkdir $build/reports
set file [open $build/reports/spares.txt w]
puts $file "islands: [dict size $kinds] kinds, [llength $islands] in all: $kinds"
puts $file "cells: [dict values [dict map {type count} $counts {format "%s %d" $type $count}]]"
puts $file [format "spare area %.1f um2, %.3f%% of the core" $area [expr {100.0 * $area / $core_area}]]
puts $file [format "farthest register from an island at global placement: %.1f um (%d settled beyond %.0f um)" \
    [um $farthest] [llength [lmap name [dict keys $settled] {
        lassign [lsearch -exact -inline -index 2 $registers $name] x y
        expr {[nearest_island $x $y] > $reach ? $name : [continue]}
    }]] $spare_reach_placed]
if {$farthest > [dbu $spare_reach]} { error "a register is [um $farthest] um from every island, beyond $spare_reach um" }
close $file
puts [read [set handle [open $build/reports/spares.txt]]][close $handle]

write_db $build/4_spares.odb
write_def $build/4_spares.def
