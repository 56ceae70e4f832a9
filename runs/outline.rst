Outline for 54% routed
======================

The first placement of the full RTL, on the planned core of 366.98 by 146.88 um, came to 56.0% with
9,109 um2 of cells, about 58% once routed by the floorplan check's estimate. The plan had assumed 8,000 um2
of routed cells, and scan takes most of the difference: every flop grows by about a quarter as an
``SDFHx1``.

We resized the core for 10,200 um2 of routed cells (placement plus the two points that the check assumed
for the tree, hold cells and repair) at the 2.5:1 aspect, which gave 380.48 by 151.20 um. The SRAM row and
its 12 um channels stayed as they were. At the same time the layout took its own constraints
(``constraints/flow.sdc``) with the scan controls free. The first try bounded them by a multicycle on
``pix_clk``, which the timer refused for the ``cfg_clk`` flops (no common period), and the second by a
bound of half a shift period, which showed one port path, ``scan_mode`` to ``csr_ack`` through the reset
hold, 75 ps short against the port's budget. That path is static and is no longer timed.

The first routed pass on the larger core came to 52.9% (about 9,366 um2 of cells). Routing had added only
0.4 points to the placement, so the core was corrected once, to 372.82 by 151.20 um, keeping the strip
below the SRAMs. The check now adds half a point to a placed design.

========================= =============== =============== ===============
figure                    366.98 x 146.88 380.48 x 151.20 372.82 x 151.20
========================= =============== =============== ===============
cells after placement     9,109 um2       9,153 um2       9,131 um2
utilization, placed       56.0%           52.5%           53.6%
utilization, routed       not routed      52.9%           54.0%
setup at placement (SS)   +8.9 ps         +10.8 ps        +13.8 ps
========================= =============== =============== ===============

Lines from the floorplan check on the routed design::

    pass core 372.82 x 151.20 um, aspect 2.47
    pass utilization 54.0% routed, about 54.0% once routed (cells 9359 um2, macros 21067 um2)
    pass envelope at most 62.9% dense over 81 bins

Setup at placement is with ideal clocks, derates and uncertainty. The routed figure of the middle column is
worked back from the percentage, since the check then printed no cell area.
