# Spare cells: the mix of every island, the spare flops and the reach of the islands

set spare_suffix _ASAP7_75t_L
set spare_mix {
    INVx2 2
    NAND2x1 2
    NOR2x1 1
    AND2x2 3
    OR2x2 1
    AO21x1 1
    AO22x1 1
    AO32x1 1
    OA21x2 1
    BUFx4f 1
    BUFx2 1
}
set spare_tie TIELOx1
set spare_flop SDFHx1
set spare_flops {pix_clk 16 cfg_clk 7}

# Register to island centre, Manhattan, in um: at insertion, and on the finished layout
set spare_reach_placed 35.0
set spare_reach 40.0
