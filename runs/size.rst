Size and COARSE_TAPS
====================

The specification plans about 50,000 standard cells and lets the number of coarse neighbours per output
pixel move between 2 and 6 to reach it. We synthesized the coarse path (pyramid, coarse stores and
upsampler) alone at each setting, at SS with LVT and an 841.7 ps clock, and the whole block at the planned
setting of 4.

============== =========================== ======================= ====================================
COARSE_TAPS    coarse path cells           registers (coarse path) whole block (synthesis)
============== =========================== ======================= ====================================
2              11,406                      2,249                   about 42,400 (estimate)
4              19,749                      2,966                   50,785 cells, 12,179 registers
6              25,431                      3,510                   about 56,500 (estimate)
============== =========================== ======================= ====================================

The estimates for 2 and 6 take the whole block at 4 and replace its coarse path by the coarse path at the
other setting. Four neighbours come nearest the plan, so ``COARSE_TAPS`` stays at 4. The throughput is two
pixels a clock at every setting, since the taps are computed side by side.

Cells of the first placement by unit (``build/flow/reports/units.txt``, tap and end-cap cells and port
buffers in the top-level row):

=================== ======= ========
unit                cells   um2
=================== ======= ========
u_upsampler         14,753  2,208
u_curves            9,165   2,079
u_envelope          6,231   1,126
u_position          6,742   1,036
u_pyramid           4,773   792
u_pixel_delay       2,429   519
u_gain              1,855   305
u_regport           1,169   158
u_parameter_bank    488     151
u_video_input       548     117
top level           14,163  634
=================== ======= ========
