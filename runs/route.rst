First routed passes
===================

The first detailed route, on the 380.48 by 151.20 um core, ended with 42 violations that no round moved:
21 of the width table and 21 of minimum area on M5, one pair at each pin that the floorplan fixes by hand
(``pix_clk`` and the twenty scan pins)::

    violation type: Width Table
        srcs: net:scan_in[0]
        bbox = (14.0040, 0.0000) - (14.0520, 0.6000) on Layer M5
    [WARNING DRT-9975] The router stops early: 21 violation(s) stay at ports or pins of blocks that are
    wider than a wire.

Those pins were 0.048 by 0.6 um, where M5 allows a width of 0.024 um or 0.12 um and more. They now take the
pin placer's own size, 0.024 by 0.084 um, and the route closed with no violation. The stage stopped twice
more on messages of the tool's no-guess mode that say nothing about this layout: density rules that no
router step holds, and the absent antenna rules of ASAP7. Both are named in the stage wrapper. The filler
step then wanted fillers of every threshold voltage, since a gap takes the implant of its neighbours.

The routed design came to 52.9%, which led to the outline correction (Outline for 54% routed). The corrected core
routed clean at the first try.

=========================== =============== ===============
figure                      380.48 x 151.20 372.82 x 151.20
=========================== =============== ===============
router violations           42, then 0      0
global route overflow       0               0
routing resources used      8.5%            8.6%
setup at global route (SS)  +17.6 ps        +9.2 ps
hold at global route (FF)   +10.0 ps        +9.7 ps
setup, extracted (SS)       +21.2 ps        +13.1 ps
hold, extracted (FF)        +9.6 ps         +6.2 ps
hold cells                  about 900       1,092
utilization                 52.9%           54.0%
=========================== =============== ===============

Timing in this table is the layout's own, with both scan controls free, so scan links and functional
paths are timed together. Each detailed route took about ten seconds on eight threads.

Sign-off timing of the corrected core
-------------------------------------

The sign-off command's slack, electrical and clocks checks passed on the routed DEF of the 372.82 um core,
in both modes at SS, TT and FF with extracted wires::

    PASS  electrical   13 of 13 items passed, 767 s
    PASS  slack        36 of 36 items passed, 769 s
            note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
    PASS  clocks       16 of 16 items passed, 1161 s
    figures: period_ns=0.8417 setup_slack_ns=0.018056 hold_slack_ns=0.003837

=============================== ===========
figure                          sign-off
=============================== ===========
setup, func, SS                 +18.1 ps
setup, shift, SS                +534.8 ps
hold, both modes, FF            +3.8 ps
hold, both modes, SS            +24.6 ps
pix_clk mean arrival, SS        220 ps
clock skew                      25.5 ps
port skew                       10.1 ps
clock slew, typical             32 ps
=============================== ===========

The worst hold is the video input ``s_axis_tdata[5]`` into its input register, against the port budget
that counts from the registers' mean clock arrival. The layout had it at +6.2 ps. Paths through the SRAMs
rest on their typical-only view and are estimates. The other sign-off checks (drc, lvs, ir, routing and
the rest) were not run here.
