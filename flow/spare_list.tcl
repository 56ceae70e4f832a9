# Spare cell listing: read it, and compare a layout against it

# Lines of the listing, in database units:
#   island ID KIND X Y XMIN YMIN XMAX YMAX
#   spare NAME MASTER X Y ORIENT ISLAND
proc read_spare_list {path} {
    set islands {}
    set spares {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            island {
                lassign $words - id kind x y xmin ymin xmax ymax
                dict set islands $id [dict create kind $kind x $x y $y box [list $xmin $ymin $xmax $ymax]]
            }
            spare {
                lassign $words - name master x y orient island
                dict set spares $name [dict create master $master x $x y $y orient $orient island $island]
            }
            "" - "#" {}
            default { close $handle; error "spare listing $path: unreadable line '$line'" }
        }
    }
    close $handle
    if {![dict size $islands] || ![dict size $spares]} { error "spare listing $path holds no islands or no spares" }
    return [dict create islands $islands spares $spares]
}

# Every listed spare must stand with its master, place and orientation.
proc spare_changes {block listing} {
    set problems {}
    dict for {name spare} [dict get $listing spares] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend problems "spare $name is missing"
            continue
        }
        set master [[$inst getMaster] getName]
        if {$master ne [dict get $spare master]} {
            lappend problems "spare $name is $master, listed as [dict get $spare master]"
        }
        lassign [$inst getLocation] x y
        if {$x != [dict get $spare x] || $y != [dict get $spare y] || [$inst getOrient] ne [dict get $spare orient]} {
            lappend problems "spare $name stands at ($x, $y) [$inst getOrient], listed at\
                ([dict get $spare x], [dict get $spare y]) [dict get $spare orient]"
        }
    }
    return $problems
}
