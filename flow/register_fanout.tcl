# Fanout trees of the high-fanout registers of the upsampler
# For each weight and window envelope register of DB, the loads on its output net, and the sinks and
# levels of the buffer and inverter tree below it (hold buffers count as sinks). REPORT gets a line for each
# group: how many registers, and the largest direct load, tree size, sink count and depth among them.
read_db $::env(DB)
set block [ord::get_db_block]

proc tree {net depth} {
    # returns {direct_loads tree_cells sinks max_depth}
    set direct 0; set cells 0; set sinks 0; set deepest $depth
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr direct
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master] && ![string match hold* [$inst getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lassign [tree $out [expr {$depth + 1}]] d c s m
                incr cells [expr {$c + 1}]
                incr sinks $s
                set deepest [expr {max($deepest, $m)}]
                continue
            }
        }
        incr sinks
    }
    return [list $direct $cells $sinks $deepest]
}

set report [open $::env(REPORT) w]
puts $report [format "%-16s %5s %8s %10s %8s %6s" registers count direct tree_cells sinks depth]
# Names in the database keep the escape before each bracket.
foreach {label pattern} {weight {^u_upsampler\.weight\\?\[} window_envelope {^u_upsampler\.window_envelope\\?\[}} {
    set regs 0; set direct 0; set cells 0; set sinks 0; set depth 0
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        set output [$inst findITerm QN]
        if {$output eq "NULL"} { set output [$inst findITerm Q] }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        incr regs
        lassign [tree [$output getNet] 0] d c s m
        set direct [expr {max($direct, $d)}]
        set cells [expr {max($cells, $c)}]
        set sinks [expr {max($sinks, $s)}]
        set depth [expr {max($depth, $m)}]
    }
    if {$regs == 0} { error "no $label register matches $pattern" }
    puts $report [format "%-16s %5d %8d %10d %8d %6d" $label $regs $direct $cells $sinks $depth]
}
close $report
