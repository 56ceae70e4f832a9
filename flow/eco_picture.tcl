# Picture of the ECO revision with its new cells marked
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF)

# New cells, from the ECO's list
set names {}
set listing [open $::env(CELLS)]
while {[gets $listing line] >= 0} {
    if {[regexp {^(\S+) \S+_ASAP7_\S+ (\d+) (\d+)$} $line -> name x y]} { lappend names $name }
}
close $listing
if {![llength $names]} { error "no new cells in $::env(CELLS)" }

# The whole die, then the two groups of new cells: the seam decode beside the envelope loop and the CONTROL
# bits beside the register port, each 30 um square and without wires.
set image [file normalize $::env(IMAGE)]
gui::show [list apply {{image names} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach name $names { select -type Inst -name $name -highlight 0 }
    save_image -resolution 0.25 $image
    foreach nets {Signal Clock} { gui::set_display_controls "Nets/$nets" visible false }
    set block [ord::get_db_block]
    set index 0
    foreach group {eco_beat_seam eco_read_or} {
        lassign [[$block findInst $group] getLocation] x y
        set x [expr {$x / 1000.0}]
        set y [expr {$y / 1000.0}]
        save_image -area [list [expr {$x - 15}] [expr {$y - 15}] [expr {$x + 15}] [expr {$y + 15}]] -resolution 0.03 \
            [file rootname $image]_[incr index].png
    }
}} $image $names] false
