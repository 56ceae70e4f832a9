# Slow-corner timing views and wire values
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Cells first, since the first library sets the units; the SRAM's typical view last
foreach vt {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] { read_liberty $file }
    }
}
read_liberty $lib_dir/fakeram_256x128.lib

source $platform/setRC.tcl

# Cells the layout does not take
# Scan flops and clock gates come only from the netlist and the scan swap; the delay cells and the smallest
# drives are kept for hold repair after the tree.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
