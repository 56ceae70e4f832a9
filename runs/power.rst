SRAM clock gating
=================

On the sustained workload the fifteen SRAMs drew most of the block's power, and nearly all of it on their
clock pins: the SRAM's typical view charges 1.345 pJ on each edge of ``clk`` whatever ``ce_in`` holds, while
the store schedule gives each SRAM an access in a few percent of the clocks. Release 1.3 gates each SRAM's
clock and its read-data holder's clock in the wrapper (specification, section "Power") and gives each SRAM
gate the place of the old pin buffer on the SRAM clock branch (Layout flow note, section "SRAM clock
gates"). Power rests on the SRAM's typical-only view and on the configured 2.5 mW a macro (2.63 mW in the
grade), so every figure here is an estimate.

Figures come from release 1.2's sign-off runs (base run 11, split-quadrant run 8, chroma-bypass run 2,
grade run 6) and from the gated layouts' sign-off runs (base run 13, split-quadrant run 10, chroma-bypass
run 4, grade run 8, all with ``--record``), read with ``flow/power_breakdown.py`` from each run's
``power/instances.tsv``, ``power/macro0.lib``, ``activity/activity.tcl`` and ``report.json``.

Where the power went
--------------------

==========================================  ==============  ==============  ==============  ==============
part, mW                                    base, 1.2       base, 1.3       grade, 1.2      grade, 1.3
==========================================  ==============  ==============  ==============  ==============
SRAM clock pins                             47.92           3.17            50.44           3.31
SRAM other pins, output nets, leakage       2.14            2.01            2.16            2.02
SRAM configured power (x 15)                37.50           37.50           39.45           39.45
clock tree buffers                          5.16            4.51            5.63            5.01
clock gates (all)                           0.02            0.08            0.02            0.08
registers: SRAM read-data holders           2.14            0.14            2.25            0.15
registers: the rest                         12.03           12.07           12.68           12.66
combinational logic, hold cells, spares     8.75            8.67            9.36            9.40
standard-cell leakage                       0.07            0.07            0.07            0.07
total (``power_mw``)                        115.74          68.23           122.06          72.16
goal                                        none            74              none            78
==========================================  ==============  ==============  ==============  ==============

The SRAMs' clock pins took 47.9 of the base's 115.7 mW before the gates. The rest of the SRAMs' own figure
is 0.04 mW on their other pins, 0.17 mW on the read-data nets and 1.93 mW of leakage. The configured
37.5 mW is added by sign-off to every SRAM and no design change moves it. The read-data holders (1,568
flops, loaded through a hold multiplexer) were the largest group of registers at 2.1 mW, all of it clock.
The registers by unit are otherwise unchanged: upsampler 3.1, pixel delay 2.5, position 2.2, envelope 1.7,
curves 1.4, gain 0.6 and video input 0.5 mW.

Accesses against gated edges
----------------------------

The accessed clocks are the clocks with ``ce_in`` high on the workload run (four 640 x 36 frames, 58,480
clocks), and the edges are those that reach each SRAM's clock pin. Before the gates every SRAM saw all
58,480 edges.

================================  ==========  ===========  ==============
SRAM                              accessed    edges, 1.2   edges, 1.3
================================  ==========  ===========  ==============
line store, each of banks 0-7     5,680       58,480       5,680
coarse bank 0                     3,044       58,480       3,044
coarse bank 1                     3,040       58,480       3,040
coarse bank 2                     2,324       58,480       2,324
coarse bank 3                     2,320       58,480       2,320
coarse banks 4 and 5, each        720         58,480       720
coarsest                          332         58,480       332
all fifteen                       57,940      877,200      57,940
================================  ==========  ===========  ==============

Every gate lets through exactly the accessed clocks: 6.6% of the SRAM clock edges remain. The grade's
workload run (58,773 clocks at 800 ps) makes the same 57,940 accesses, and its gates pass the same
57,940 edges of 881,595.

Estimate and measurement
------------------------

The specification's estimate for the base was 69.5 mW and sign-off measures 68.23 mW. The SRAM clock pins
and the holders came out as estimated (3.17 and 0.14 mW). The difference is in three places that the
estimate left out or overstated. The fifteen pin buffers that the gates replaced no longer toggle, and the
clock tree draws 0.65 mW less. The read data now change only after an access, which takes 0.13 mW off the
SRAMs' output nets. The thirty new gates draw 0.06 mW, where 0.5 mW was allowed. Combinational logic,
hold cells and spares draw 0.08 mW less: the holders' 1,668 hold multiplexers are gone (0.03 mW in release
1.2), and the base has 308 more hold cells. The grade was estimated at 73.4 mW and measures 72.16 mW,
for the same reasons.

The four layouts
----------------

========================  ================  ================  ================  ================
figure, 1.2 / 1.3         base              split-quadrant    chroma-bypass     1.25 GHz grade
========================  ================  ================  ================  ================
setup at SS               +25.3 / +12.9 ps  +25.3 / +12.9 ps  +25.3 / +12.9 ps  +14.7 / +13.8 ps
hold at FF                +7.5 / +8.9 ps    +7.6 / +8.9 ps    +7.3 / +8.9 ps    +8.9 / +8.3 ps
hold cells                1,171 / 1,479     1,171 / 1,479     1,171 / 1,479     922 / 1,738
cells placed              56,832 / 54,275   56,863 / 54,306   56,832 / 54,275   57,174 / 56,017
utilization               54.1 / 53.8%      54.1 / 53.8%      54.1 / 53.8%      54.2 / 54.1%
power                     115.7 / 68.2 mW   115.7 / 68.2 mW   115.7 / 68.2 mW   122.1 / 72.2 mW
IR drop (worst net)       1.48 / 0.80%      1.48 / 0.80%      1.48 / 0.80%      1.55 / 0.82%
SLVT share                10.3 / 12.2%      10.3 / 12.2%      10.3 / 12.2%      10.9 / 10.4%
pix_clk skew at SS        34.6 / 36.4 ps    34.6 / 36.4 ps    34.6 / 36.4 ps    36.7 / 36.2 ps
SRAM lead at SS           45.1-67.7 /       45.1-67.7 /       45.1-67.7 /       42.9-63.1 /
                          45.4-77.9 ps      45.4-77.9 ps      45.4-77.9 ps      20.7-42.9 ps
========================  ================  ================  ================  ================

Setup, hold, cells, utilization, power and IR drop are sign-off's. Hold cells count the ``hold*``
instances in ``power/instances.tsv``. The SLVT share is ``make check-vt``'s, and the skew and the SRAM lead
are ``make check-clocks``'s (derates off), all on the same layouts.

Hold cells and congestion
-------------------------

Hold repair took 542 cells at the clock tree stage (449 in release 1.2) and 1,479 in all (1,171). The
gates cost the line store's SRAMs 7 to 10 ps of lead at FF, where their inputs' 50 ps of hold is checked
(Layout flow note, section "SRAM clock gates"), and the tree builder's tighter skew bound balanced the
registers' tree. The first gated base, with the old bound and placement density, needed 1,004. The grade
took 1,738 hold cells where release 1.2's took 922, the largest cost of this release. Global
routing used 9.18% of the resources against 8.63%, with no overflow. Its tightest gcell went from 96% at
(70.7, 59.3) um, below the line store, to 91% at (332.9, 148.2) um, at the top of a coarse store channel.
In the grade it went from 91% to 94%, both below the line store. Power also took the IR drop down, from
1.48% to 0.80% of the supply on the worst net, since the drop is computed at the measured power.

What failed first
-----------------

The first gated base placed its own pins, as every base had, and the pin placer follows the netlist: 173 of
the 205 pins moved from where releases 1.0 to 1.2 had them. The grade's sign-off run, whose pins are held to
the base's, caught it (``frozen``, pins: 173 changes), and so would a chip that dropped release 1.3 into
release 1.2's place. The base now takes its pins from the same table as the grade (``PIN_TABLE``, the pins
of release 1.2), so the pins are those of release 1.2 in all four layouts. Every figure in this record is
from the base built that way.

Open
----

- Power rests on the SRAM's typical-only view and the configured 2.5 mW a macro (2.63 mW in the grade).
  A characterised SRAM view can move the figures, in either direction.
- A hand mutant that keeps the holder's gate enabled (``u_holder_gate`` enable at 1) survives the locked
  bench, as the design review's finding P4 expects (verification note, section "SRAM clock gates"). No
  such mutant was drawn by sign-off's mutant check.
