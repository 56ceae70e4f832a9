4K derivative
=============

The 4K derivative (``millpond_shr_4k``) is the base's RTL with a 3840-pixel line and its own ID, laid out
by the base's scripts on an outline of its own (Layout flow note, section "4K derivative"). It has its own
configuration (``signoff/millpond_shr_4k.toml``), testbench patch and build folder (``build/4k``). The base
and the grade were rebuilt after the RTL gained its parameters and the scripts their table of levels: both
synthesized netlists and both routed DEFs are byte for byte those of release 1.3.

Trial synthesis
---------------

The derivative's first synthesis gave 46,167 instances, eight of them SRAMs and 11,538 registers, against
the plan's estimate of 46,000 cells and the base's 47,420 instances and 12,179 registers. Sign-off counts
the standard cells alone, 46,159 in the derivative and 47,405 in the base. Seven SRAM wrappers go with
their 752 holder flops (816 remain, where the base has 1,568), and the upsampler's envelope capture adds
128 flops behind two gates. Synthesis's own estimate meets the clock with 1 ps to spare, the same as the
base's.

Floorplan
---------

The first placement used the largest core that the plan allows, 308.29 x 123.12 um, with the SRAM row and
pins as the Layout flow note describes, on the RTL of commit ``690d020`` and the scripts as they were before
commit ``a9d4628`` set the derived core in the table of levels. It came to 51.9% (8,482 um2 of cells), under the 53% to 55% that
the floorplan check accepts, with +9.5 ps of setup and the envelope's densest bin at 56.2%. Every other
item of the floorplan check passed. The outline was derived from that placement and the base's growth from
placement to routing (3.1%), which gave a core of 300.51 x 123.12 um. The second placement, on that core:

========================================  ==========================  ==========================
figure                                    first, 308.29 um core       second, 300.51 um core
========================================  ==========================  ==========================
utilization after placement               51.9%                       53.3%
setup at SS, placement                    +9.5 ps                     +9.8 ps
envelope's densest bin                    56.2%                       57.4%
spare islands                             45                          40
========================================  ==========================  ==========================

.. image:: placed_4k.png
   :width: 700

The placement keeps the data flow of the plan. The video input, the envelope unit and the pyramid fill the
strip under the line store and the coarse store, and the upsampler, position, curves and gain fill the
east part beside the outputs. No region had to be set. Global routing on the placed, clock-treed design
ended with no overflow, 10.0% of the routing resources used and the tightest gcell at 89%, in the strip
at (195, 18) um, below the east end of the SRAM row. After the repair behind it, setup was +11.8 ps and hold +8.9 ps, so the
design was routed in detail as it stood.

.. image:: congestion_4k.png
   :width: 700

Routed layout and sign-off
--------------------------

The routed derivative, drawn to the base's scale:

.. image:: ../doc/layout_4k.png
   :width: 490

Detailed routing left no violation. The own checks on the routed layout pass: utilization 53.9%
(8,709 um2 of cells), the envelope's densest bin 63.6% against 65%, the side pins 0.576 um apart or more,
ten balanced chains (eight of 1,215 or 1,216 on ``pix_clk``, two of 917 on ``cfg_clk``), 40 spare islands
with every register within 33.1 um of one, SLVT at 10.4% of cells, and the clock bounds at every corner.
The whole sign-off run with ``--record`` (4K run 1, on the inputs of commit ``01e6032``) passed::

    SIGNOFF PASS millpond_shr_4k: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The video inputs, on every twelfth M4 track (0.576 um apart) on the short west edge, meet their 380 ps
budget with the pins as placed. The worst input path (``s_axis_tdata[35]`` into the input register) keeps
+175.5 ps of setup at SS, against +146.2 ps in the base, and the worst input hold is +15.9 ps at FF (base
+13.8 ps). The worst output keeps +245.1 ps of its 340 ps budget (base +187.1 ps).

=======  =======  ==============  ==============  ===================
corner   clock    skew (ps)       insertion (ps)  SRAM lead (ps)
=======  =======  ==============  ==============  ===================
SS       pix_clk  39.7            230.6           44.8 to 54.8
SS       cfg_clk  40.5            222.9           n/a
TT       pix_clk  27.9            169.3           23.8 to 33.4
FF       pix_clk  22.3            135.5           11.2 to 20.8
=======  =======  ==============  ==============  ===================

Against the base
----------------

The base's figures are release 1.3's (base sign-off run 13 and the own checks on its layout).

==============================  ========================  ========================
figure                          base                      4K derivative
==============================  ========================  ========================
longest line                    7680 pixels               3840 pixels
cells, synthesized              47,405                    46,159
SRAMs                           15                        8
core                            372.82 x 151.20 um        300.51 x 123.12 um
die                             58,652 um2                38,848 um2 (limit 40,000)
utilization, routed             53.8%                     53.9%
setup at SS                     +12.9 ps                  +25.9 ps
hold at FF, both modes          +8.9 ps                   +6.7 ps
hold cells                      1,479                     1,223
power, workload (goal)          68.2 mW (74)              49.2 mW (53)
IR drop, VDD / VSS              0.80 / 0.72%              1.02 / 0.80%
SLVT share                      12.2%                     10.4%
pix_clk skew at SS              36.4 ps                   39.7 ps
SRAM lead at SS                 45.4 to 77.9 ps           44.8 to 54.8 ps
mean pix_clk arrival, SS        271 ps                    208 ps
scan chains                     8 x 1,296, 2 x 917        1,215 / 7 x 1,216, 2 x 917
spare islands, cells            54, 887                   40, 663
coverage, mutants               100%, 90% / 95%           100%, 100% / 95%
==============================  ========================  ========================

The mean arrival is sign-off's mean clock arrival at the registers. The derivative's tree is shorter, so its
registers are clocked about 63 ps earlier at SS, and the port budgets count from that arrival (integration
notes, section "4K derivative"). Its setup margin is +25.9 ps against the base's +12.9 ps; the two netlists
were synthesized apart and their worst paths were not compared. The drop is higher than the base's because the
die has room for two bump rows, not three, with about 70% of the base's current.

Power
-----

Power on the sustained workload is 49.2 mW at TT, against the plan's estimate of about 50 mW and the goal
of 53 mW. The breakdown from ``flow/power_breakdown.py`` on 4K run 1:

====================================  =========
part                                         mW
====================================  =========
SRAM configured adder (2.5 mW x 8)        20.00
SRAM clock pins                            3.14
SRAM leakage                               1.03
SRAM other pins and output nets            0.08
registers                                 12.18
combinational logic                        8.32
clock tree buffers                         4.14
read-data holders and their gates          0.15
SRAM clock gates, other gates              0.06
hold cells, spares, leakage                0.14
total                                     49.24
====================================  =========

Each SRAM's gate passed exactly its accessed clocks (109,221 of 8 x 111,152 edges in all). A line-store
bank is accessed in 20.1% of the clocks, twice the base's share, because the derivative revisits a bank
every 8 clocks; the coarse SRAMs take 10.4%, 5.2% and 1.9%, and the coarsest SRAM 0.4%. The SRAM figures
rest on the typical-only SRAM view and the configured 2.5 mW a macro, so the total is an estimate.

Not checked
-----------

The derivative has no split-quadrant or chroma-bypass revision, so its spare islands are placed and checked
but no change uses them. The own floorplan check's damaged cases run on the base only, since they name the
base's instances. The pin placer placed the derivative's pins, and no table holds them yet for a later
revision. The frame across both seams belongs to the split-quadrant revision and has no counterpart here.

Since release 1.4 the derivative's square-division revision uses 34 of its spares (4K square-division
change), the floorplan check's derivative-only rules have damaged cases on its placed layout (``make
4k-test-floorplan-check``), and its pins are held in ``4k/pins.txt``, from which it is built to the same
layout (Layout flow note, section "4K derivative").
