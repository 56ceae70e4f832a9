# The layout ECO, ended by the checks of a routed stage
# The stage script comes in STAGE. The allowed messages are those of the routed base: the SRAM's one typical
# view at both corners (STA-1140), the fast XOR arcs (STA-1122), the corner-free checks (STA-1556), no metal
# density rule in the router (DRT-9890) and no antenna rules in the kit (ANT-9700).
check_run -allow {STA-1140 STA-1122 STA-1556 DRT-9890 ANT-9700} {placement routed route_violations antennas clocked timed}

source $::env(STAGE)
