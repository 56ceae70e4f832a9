# Picture of the chroma-bypass revision with the spares that the change uses and their new nets
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF)

# Used spares and rerouted nets, from the change's reports
set cells {}
set listing [open $::env(CELLS)]
while {[gets $listing line] >= 0} {
    if {[regexp {^\S+ (spare_\S+) \S+ (\d+) } $line -> name island]} { lappend cells $name; dict set islands $island 1 }
}
close $listing
set nets {}
set listing [open $::env(NETS)]
gets $listing
while {[gets $listing line] >= 0} { if {$line ne ""} { lappend nets $line } }
close $listing
if {![llength $cells] || ![llength $nets]} { error "no used spares or no rerouted nets" }

# The whole die with the used spares, then each island that gives one, 24 um square, with the rerouted nets
# alone drawn.
set image [file normalize $::env(IMAGE)]
gui::show [list apply {{image cells nets islands} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach name $cells { select -type Inst -name $name -highlight 0 }
    save_image -resolution 0.25 $image
    gui::clear_selections
    foreach net $nets { select -type Net -name $net -highlight 1 }
    foreach name $cells { select -type Inst -name $name -highlight 0 }
    foreach kind {Signal Clock} { gui::set_display_controls "Nets/$kind" visible false }
    set block [ord::get_db_block]
    foreach island [lsort [dict keys $islands]] {
        set x 0.0
        set count 0
        foreach inst [$block getInsts] {
            if {![string match spare_${island}_* [$inst getName]]} continue
            lassign [$inst getLocation] ix iy
            set x [expr {$x + $ix / 1000.0}]
            set y [expr {$iy / 1000.0}]
            incr count
        }
        set x [expr {$x / $count}]
        save_image -area [list [expr {$x - 12}] [expr {$y - 12}] [expr {$x + 12}] [expr {$y + 12}]] -resolution 0.025 \
            [file rootname $image]_island_$island.png
    }
}} $image $cells $nets $islands] false
