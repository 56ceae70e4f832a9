Runs
====

Timing is at the slow corner for setup and the fast corner for hold, with derates and uncertainty. Up to
placement the clocks are ideal. From the clock tree on the layout times its own constraints, with both
scan controls free. The sign-off row is the sign-off command's own timing of both modes on extracted wires.

============================ ========== =========== ========= ======== =========== ========= ===== ========== ===========
run                          date       stage       WNS (ps)  TNS (ps) hold (ps)   overflow  DRC   cells um2  utilization
============================ ========== =========== ========= ======== =========== ========= ===== ========== ===========
first placement, 366.98 core 2026-12-25 placement   +8.9      0        +16.6       n/a       n/a   9,109      56.0%
core 380.48 (outline.rst)    2026-12-25 placement   +10.8     0        +19.9       0         n/a   9,153      52.5%
SRAM clock (sram_clock.rst)  2026-12-25 clock tree  +22.7     0        +10.0       n/a       n/a   n/a        n/a
first route (route.rst)      2026-12-25 route       +21.2     0        +9.6        0         42, 0 9,366      52.9%
core 372.82 (outline.rst)    2026-12-25 route       +13.1     0        +6.2        0         0     9,359      54.0%
sign-off slack, 372.82 core  2026-12-25 route       +18.1     0        +3.8        0         0     9,359      54.0%
power grid (power_grid.rst)  2026-12-25 route       +24.1     0        +7.2        0         0     9,370      54.0%
sign-off run 3               2026-12-25 sign-off    +31.2     0        +5.6        0         0     9,139      54.0%
============================ ========== =========== ========= ======== =========== ========= ===== ========== ===========

The first route's DRC count is the one before and after the fixed pins were resized.

The power grid run drops 1.26% on VDD and 1.48% on VSS, where the first whole sign-off run read 4.00% and
9.30%.
