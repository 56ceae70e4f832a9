# MILLPOND-SHR 1.25 GHz speed grade, layout constraints (ps, fF): those of the base with pix_clk at 800 ps
set pix_period 800.0
source [file join [file dirname [info script]] flow.sdc]
