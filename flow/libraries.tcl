# Timing views and wire values: the slow corner, and the fast one where a stage sets fast_corner
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Cells first, since the first library sets the units; the SRAM's typical view last, at both corners.
# The kit holds two dated releases of the fast RVT SIMPLE library, and the older one is read, as for every
# other group.
set corners [expr {[info exists fast_corner] && $fast_corner ? {slow SS fast FF} : {slow SS}}]
if {[llength $corners] > 2} { define_corners {*}[dict keys $corners] }
dict for {corner kit_corner} $corners {
    set options [expr {[llength $corners] > 2 ? [list -corner $corner] : {}}]
    foreach vt {LVT SLVT RVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set files [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*]]
            read_liberty {*}$options [lindex $files 0]
        }
    }
    read_liberty {*}$options $lib_dir/fakeram_256x128.lib
}

source $platform/setRC.tcl

# Cells the layout does not take
# Scan flops and clock gates come only from the netlist and the scan swap; the delay cells and the smallest
# drives are kept for hold repair after the tree.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
