# MILLPOND-SHR 1.25 GHz speed grade, functional mode (ps, fF)
# The base block's functional constraints with pix_clk at 800 ps. The scan port budgets and the crossing bounds
# follow from the period there.
set pix_period 800.0
source [file join [file dirname [info script]] func.sdc]
