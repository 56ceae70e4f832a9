# SLVT share of the cells of a database (DB), against the specification's Vt mix
read_db $::env(DB)
set block [ord::get_db_block]

if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    source $::env(EDIT)
}

# Count by Vt
# Only cells with signal pins count. Macros, taps, fill and decap are left out, since they have no Vt choice.
set counts {L 0 SL 0 R 0}
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} continue
    if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
        error "no Vt in the cell name [$master getName] of [$inst getName]"
    }
    dict incr counts $vt
    incr total
}
if {$total == 0} { error "no standard cells in $::env(DB)" }

# Table
set names {L LVT SL SLVT R RVT}
set table [open $::env(TABLE) w]
puts $table [format "%-6s %8s %8s" Vt cells share]
dict for {vt count} $counts {
    puts $table [format "%-6s %8d %7.1f%%" [dict get $names $vt] $count [expr {100.0 * $count / $total}]]
}
puts $table [format "%-6s %8d" total $total]
close $table

set limit 35.0
set share [expr {100.0 * [dict get $counts SL] / $total}]
set line [format "SLVT %.1f%% of %d cells (%d), limit %.0f%%" $share $total [dict get $counts SL] $limit]
if {$share > $limit} {
    puts "FAIL $line"
    exit 1
}
puts "pass $line"
