# Liberty of one corner (SS, TT or FF, from CORNER), every Vt
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$corner ni {SS TT FF}} { error "unknown corner '$corner', expected SS, TT or FF" }
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Cells first, since the first library sets the units; the SRAM's typical view last
# The kit holds two dated releases of the fast RVT SIMPLE library. The older one is taken, matching every
# other group.
foreach vt {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set files [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
        read_liberty [lindex $files 0]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
