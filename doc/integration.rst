MILLPOND-SHR integration notes
==============================

MILLPOND-SHR is a hard block of 377.14 x 155.52 um, delivered in three revisions with the same outline,
pins, supply bumps and timing targets, and the base revision also in a 1.25 GHz speed grade. A 4K derivative
with eight SRAMs has an outline and pins of its own (last two sections).
The base revision is the block as specified. The split-quadrant revision adds CONTROL.SPLIT_QUADRANT, which
restarts the full-resolution envelopes at column 3840 and line 2160 for 4x4K square-division output. It was
made from the routed base by a layout ECO, so its pins, SRAM places and clock tree are those of the base.
The chroma-bypass revision adds CONTROL.CHROMA_BYPASS, which passes Cb and Cr unchanged while luma is
processed. It was made from the routed base in metal and vias alone, on the base's spare cells, so every
cell, fill included, stands where it stands in the base, and the revision drops in for the base with the
same views apart from its routing. This note lists what the chip needs from the block and what
the block needs from the chip. Formulas and registers are in the MILLPOND-SHR specification and the
MILLPOND-SHR interface document.

Deliverables
------------

``make views`` writes each revision's views, the base under ``build/views/base``, the revisions under
``build/views/split_quadrant`` and ``build/views/chroma_bypass``, the 1.25 GHz grade under
``build/views/grade_1250`` and the 4K derivative under ``build/views/4k`` (its files named
``millpond_shr_4k``). The chroma-bypass LEF's pins are checked equal to the base's
(``flow/lef_pins.py``):

=========================================  ===================================================================
file                                       content
=========================================  ===================================================================
``millpond_shr.gds``                       layout, standard cells merged, SRAMs as their LEF abstract
``millpond_shr.lef``                       abstract: pins, obstructions on every routing layer
``millpond_shr.v``                         routed netlist with scan
``millpond_shr_SS.spef`` (TT, FF)          extracted parasitics of the routed block
``millpond_shr_SS.lib`` (TT, FF)           timing model, each corner written in a session of its own
``millpond_shr_func.sdc``, ``_shift.sdc``  constraints of the two modes
``rtl/``                                   the revision's RTL (each revision's copy has its patch applied)
=========================================  ===================================================================

The timing models are written from constraints without ``set_driving_cell``, so the clock port's arcs
carry no driver delay. Each corner's model comes from a session with that corner alone loaded, because a
session with several corners gives the fast model the slow clock-to-output.

Pins and layers
---------------

==========================================================  =======  =======  ========================================
pins                                                        edge     layer    note
==========================================================  =======  =======  ========================================
``s_axis_*``                                                west     M4       below the SRAM row
``m_axis_*``                                                east     M4       below the SRAM row
``pix_clk``                                                 south    M5       fixed at the middle of the edge
``scan_in[n]``, ``scan_out[n]``                             south    M5       at 1/4 and 3/4 of chain n's stripe
``cfg_clk``, resets, ``csr_*``, ``scan_en``, ``scan_mode``  south    M5       placed by the pin placer
==========================================================  =======  =======  ========================================

Signals route on M2 to M7 and clocks on M4 to M7. M1, M2 and M5 to M7 carry the power rails and straps as well,
and M8 and M9 carry only the supply mesh, so the chip routes no signal over the block. The SRAM row lies along
the north edge, so the south edge with the control pins should face the chip's register bus and clock
source.

Clocks and resets
-----------------

``pix_clk`` (1.188 GHz, 841.7 ps) and ``cfg_clk`` (100 MHz) are asynchronous to each other. The port
budgets of the interface document count from sign-off's mean clock arrival at the registers, the figure
that the sign-off command reports for each clock, mode and corner. Base sign-off run 19 (release 1.7)
gives it for both modes alike:

=======  ===========  ===========  ==============================
corner   ``pix_clk``  ``cfg_clk``  release 1.0 (run 5), pix / cfg
=======  ===========  ===========  ==============================
SS       230.7 ps     184.8 ps     222 / 169 ps
TT       172.3 ps     135.4 ps     166 / 124 ps
FF       139.4 ps     107.8 ps     134 / 99 ps
=======  ===========  ===========  ==============================

A chip clock tree that balances to these arrivals sees the same budgets. Releases 1.3 to 1.6 clocked the
registers about 50 ps later at SS than release 1.0 did, and release 1.7's base clocks them about 40 ps
earlier than release 1.6's, so a chip that took the figures of an earlier release's notes must take these
instead. The mean over the port registers alone, on the layout's own extraction without derates, reads
2.1 ps later for ``pix_clk`` at SS (232.8 ps, section "Release 1.7" below) and does not set the budgets.

The block's own clock tree is measured by the own clock check on the routed layouts (``make check-clocks``,
``eco-check-clocks`` and ``chroma-check-clocks``), on the layout's own extraction without the derates. Skew is
the latest flop's late arrival less the earliest flop's early arrival, insertion the latest arrival of any
sink, and the SRAM lead the registers' mean late arrival less each SRAM's. The targets of 42 ps of skew and
420 ps of insertion, and the SRAM lead's bound of -21 to 82 ps, are the project's own and are derived in the
layout flow note (sections "Skew bound" and "SRAM clock gates"). Both modes give the same figures, and the
three revisions share the base's tree and read within 0.1 ps. Release 1.7's base gives:

=======  ===========  =========  ==============  ==============
corner   clock        skew (ps)  insertion (ps)  SRAM lead (ps)
=======  ===========  =========  ==============  ==============
SS       ``pix_clk``  40.1       250.7           43.3 to 65.3
SS       ``cfg_clk``  26.6       197.5           n/a
TT       ``pix_clk``  28.2       186.2           21.5 to 42.8
TT       ``cfg_clk``  16.8       143.7           n/a
FF       ``pix_clk``  23.9       150.6           8.4 to 29.6
FF       ``cfg_clk``  15.7       116.0           n/a
=======  ===========  =========  ==============  ==============

``pix_rst_n`` and ``cfg_rst_n`` are asserted asynchronously, active low, and must last at least four cycles
of their own clock, with that clock running. Each enters its domain through a two-flop synchronizer.
``cfg_rst_n`` also enters the ``pix_clk`` domain through one of its own, which clears the pix side's
receivers of the commit request and the raster error acknowledge, so ``pix_clk`` should run during every
cfg reset. Where it has to stop across one, no ``tuser`` may be sampled on its first edge after it restarts,
or a commit that the reset dropped can still load (interface, section "Resets"). ``scan_mode`` holds all
three internal resets inactive.

Video timing
------------

Every beat leaves ``m_axis`` exactly 28 ``pix_clk`` cycles after it was sampled on ``s_axis``, in both
revisions and in every mode of CONTROL. Sync, timecode and ancillary data that travel beside the video must
be delayed by the same 28 cycles. Throughput is two pixels every clock with no back-pressure.

The input must follow the raster rules of the specification:

- every line is a multiple of 32 pixels and at most 7680 pixels long, and every line of a frame has the
  length of its first line,
- a frame has at most 8192 lines,
- the beats of a line arrive on consecutive clocks,
- at least 32 idle clocks separate two lines, across a frame boundary too,
- ``tuser`` marks only the first beat of a frame.

In the split-quadrant revision the column seam takes effect only in frames wider than 3840 pixels, and the
line seam only in frames taller than 2160 lines.

Register sequence
-----------------

After both resets, software writes the working registers (CONTROL, the decays, the similarity table and the
curves) and then writes 1 to COMMIT. The shadows load at the next frame start, and COMMIT reads 0 again a
few ``cfg_clk`` cycles later. A pix reset clears the CONTROL shadow to pass-through with no split, so
software must commit again after every pix reset. A write to a shadowed register while COMMIT reads 1 is
dropped and sets STATUS.WRITE_WHILE_PENDING. After a cfg reset COMMIT reads 0 whatever the pix side holds,
so software can set the block up before ``pix_clk`` runs. A COMMIT written then waits for ``pix_clk`` and a
frame start.

In the split-quadrant revision, CONTROL bit 1 is SPLIT_QUADRANT, and in the chroma-bypass revision CONTROL
bit 2 is CHROMA_BYPASS. Each is committed like ENABLE. Where a revision lacks the bit it reads 0 and ignores
writes, so software can write 0x7 to CONTROL and read it back to tell the revisions apart (0x1 base and
grade, 0x3 split-quadrant, 0x5 chroma-bypass).

Scan
----

Scan flops are swapped in and stitched by the layout, ten chains in all. ``scan_en`` selects shift and
``scan_mode`` holds the internal resets inactive and must be 1 for the whole test. Chains 0 to 7 are
clocked by ``pix_clk`` and chains 8 and 9 by ``cfg_clk``. Both clocks run at 100 MHz in shift. Every flop
drives its successor from its inverted output, so a chain with an odd number of flops inverts the pattern.

=====================  =======================  ======================================
chains                 base and chroma-bypass   split-quadrant revision, flops
=====================  =======================  ======================================
0, 1, 4 to 6           1,296 each               1,296 each
2                      1,296                    1,297 (adds the CONTROL bit 1 shadow)
3 and 7                1,297 each               1,297 each
8                      918                      919 (adds the CONTROL bit 1 working register)
9                      918                      918
=====================  =======================  ======================================

The counts include the 23 spare flops. The chroma-bypass revision uses two of them in place and keeps the
base's chains.

``build/flow/scan_chains.txt`` (base and chroma-bypass) and ``build/eco/scan_chains.txt`` list every chain in
order.

Spare cells and metal-only changes
----------------------------------

The base carries 56 islands of spare cells over its logic area, listed with their cells and places in
``build/flow/spares.txt`` (Layout flow note, section "Spare cells"). Each island holds 15 logic spares
(inverters, NAND2, NOR2, AND2, OR2, AO21, AO22, AO32, OA21 and two buffers) and a tie cell that ties all
their inputs; 16 islands also hold a ``pix_clk`` spare flop and four a ``cfg_clk`` one, 23 flops in all,
each on an ungated branch of its clock's tree and on a scan chain. Every register has an island within
40 um. Islands are denser beside the register port, the parameter bank and the output stage. The spares
are ``dont_touch`` and fixed, so they stand in every revision and in the grade where the base has them
(the grade has its own 54 islands, placed by the same rules, and the 4K derivative 42).

A change in metal alone is applied to the routed base as ``flow/chroma.tcl`` applies CONTROL bit 2: take
the spares nearest the logic to be changed from the tie net, reconnect their pins and the pins they join,
remove the wires of the nets whose pins changed, and route those nets again with the base layers, the
clock tree and the fill untouched. The sign-off configuration then freezes ``base_layers``, ``clock_tree``,
``pins`` and ``outline`` against the routed base, and the own floorplan check is given the list of used
spares. Only the metal and via masks change. A spare flop used as a new register keeps its spare name, so
constraints that find registers by name must be given its pins (``constraints/chroma_spares.sdc``).

Supply
------

The static IR drop result assumes supply bumps on three rows (y = 28, 78 and 128 um). Each rail has a bump
every 50 um along a row, VDD at x = 15 + 50k um (eight a row) and VSS at x = 40 + 50k um (seven a row), 45
bumps in all. A bump is a 16 um pad on M9 that ties to the two M9 straps of its net under it (the mesh has
a strap of each net every 10 um). With these bumps the base drops 0.86% (VDD) and 0.79% (VSS) of 0.7 V in
base sign-off run 19 at its gated power (1.26% and 1.48% in run 5, before the SRAM gates), against a limit
of 3%. A chip that feeds the block from fewer bumps or from the mesh edge must run its own drop analysis.

Power
-----

On the sustained workload the base draws 68.4 mW at TT (base sign-off run 19), against 115.7 mW in release
1.2. Each SRAM's clock now passes a clock gate that opens only in the clocks that carry a read or a write,
and the SRAMs' read-data holders are gated the same way (specification, section "Power"). Nothing at the
ports or in the registers changed: the pins, the register map, the output stream, the 28-clock latency and
the LEF pins are those of release 1.2.

A chip's power budget should take for each SRAM the 2.5 mW that the sign-off configuration adds (2.63 mW
at 1.25 GHz), 0.13 mW of leakage, and 3.2 mW (3.36 mW at 1.25 GHz) times the share of clocks in which it is
accessed. On the workload that share is 9.7% for each line-store bank, 1.2% to 5.2% for the coarse banks
and 0.6% for the coarsest SRAM, so a line-store bank draws about 2.9 mW and the fifteen together 42.7 mW.
The store schedule gives a line-store bank at most one read and one write in 16 clocks (12.5%), which
bounds it at 3.0 mW. The block outside the SRAM macros draws 25.8 mW on the same run (sign-off's
total less its SRAM power), 4.8 mW of it in the clock tree's buffers and gates.

Timing views and corners
------------------------

Sign-off times SS, TT and FF of the ASAP7 libraries in both modes (``func`` and ``shift``), with one set of RC
rules for all three corners. In ``func`` ``scan_en`` and ``scan_mode`` are held at 0 by case analysis. The
setup uncertainty is 25 ps and the hold uncertainty 8 ps. In a flat chip timing run, hold inside the block can
read a few picoseconds worse than in the block alone, and the block's hold margin is 8.0 ps at FF (base
sign-off run 19) and 3.5 ps in the 4K derivative and its revision (4K and 4K square-division sign-off runs
5), so the chip should time the block flat or from these views with that in mind.

Estimates
---------

These figures rest on views that are not characterised, and must be read as estimates:

- every path that starts or ends at an SRAM pin, because the SRAM has a typical view only, used at every
  corner with a cell-delay derate of 0.90 early and 1.10 late,
- the static IR drop, which counts 2.5 mW for every active SRAM,
- the block's power (68.4 mW on the sustained workload in base sign-off run 19), of which 42.7 mW is the
  SRAMs', from the same typical view and the configured 2.5 mW a macro,
- the SRAMs in the GDS, which are empty abstracts as in every stock ASAP7 block.

Antennas are not judged, because the ASAP7 kit has no antenna rules.

Release 1.7
-----------

Release 1.7 mends the commit crossing at a reset of one domain in the register port. The RTL of every
layout changed, so the base, the grade and the derivative were laid out again and the three revisions made
again on them. The register map, the 28-clock latency, the port budgets and the pins stay as they were.
``cfg_rst_n`` now also enters a synchronizer on ``pix_clk`` (section "Clocks and resets"), so the
constraints bound it by one ``pix_clk`` period to that synchronizer, and the timing model gives
``cfg_rst_n`` a setup and hold check against ``pix_clk`` as well as against ``cfg_clk``.

Every layout takes its pins from a pin table, ``grade/base_pins.txt`` for the base, both revisions and the
grade, and ``4k/pins.txt`` for the derivative and its revision. ``make views`` on the fresh clone of the
release runs wrote the 34 view files of each of the six layouts, and the 203 signal pins of each LEF equal
its table in layer and box (205 pins with VDD and VSS). The netlist, the SPEF, the timing models and
constraints, the GDS and the RTL copy change with the layouts, so a chip built on release 1.6's views must
take release 1.7's.

The table gives the boundary of the new layouts. The port registers are those that take a data input or
drive a data output (clocks, resets and scan ports left out), with their mean late clock arrival on the
layout's own extraction without derates (``make port-clocks``, ``grade-port-clocks`` and
``4k-port-clocks``). Because this mean covers the port registers alone and has no derates, it reads 2.1 to
6.7 ps above sign-off's mean over every register in the base, 2.0 to 5.8 ps in the grade and 3.1 to 7.7 ps
in the derivative. The budgets count from sign-off's mean (section "Clocks and resets", and the sections
of the grade and the derivative). The timing model's latency is its minimum and maximum clock tree path for
the rising clock edge at the smallest input slew. The revisions' models read within 0.1 ps of the base's and
the derivative's, and the revisions' port registers were not measured.

=====================================  =====================  =====================  =====================
boundary figure (ps)                   base                   1.25 GHz grade         4K derivative
=====================================  =====================  =====================  =====================
pins (layer and box)                   unchanged, 205         unchanged, 205         unchanged, 205
pix_clk at port registers, SS/TT/FF    232.8 / 175.1 / 142.4  245.1 / 184.2 / 149.7  251.8 / 189.2 / 153.7
cfg_clk at port registers, SS/TT/FF    191.5 / 139.4 / 110.6  195.3 / 142.5 / 113.0  202.0 / 147.4 / 116.6
pix_clk latency of the model, SS       133.7-223.4            132.6-229.8            173.0-242.4
pix_clk latency of the model, TT       106.7-169.3            105.6-176.0            137.3-182.2
pix_clk latency of the model, FF       92.0-139.8             90.8-149.0             117.9-149.6
cfg_clk latency of the model, SS       149.3-174.9            150.2-176.5            157.1-183.8
cfg_clk latency of the model, TT       113.3-129.6            113.3-132.1            118.4-137.2
cfg_clk latency of the model, FF       91.3-106.7             92.6-107.6             96.1-112.1
=====================================  =====================  =====================  =====================

1.25 GHz speed grade
--------------------

The grade is the base revision, RTL and function unchanged, laid out again for ``pix_clk`` at 1.25 GHz
(800 ps). It has the base's outline, ports, pin shapes and places (sign-off holds them to the routed base,
and ``make check-grade-pins`` compares them), supply bumps, port budgets, scan chain lengths and latency,
so either layout drops into the same place. Only the base revision has a grade: in it CONTROL bit 1 reads
0 and ignores writes. The cell placement, clock tree and chain order are its own, so its views, and not
the base's, must be used with it; ``build/grade_1250/flow/scan_chains.txt`` lists its chains.

Sign-off's mean clock arrival at the registers, to which the port budgets count, from grade sign-off run
13 (release 1.7), with the base's from base run 19:

=======  =======================  =======================
corner   ``pix_clk``              ``cfg_clk``
=======  =======================  =======================
SS       243.1 ps (base 230.7)    189.5 ps (base 184.8)
TT       181.4 ps (base 172.3)    139.0 ps (base 135.4)
FF       146.7 ps (base 139.4)    110.6 ps (base 107.8)
=======  =======================  =======================

The grade's own clock tree, from ``make grade-check-clocks`` on release 1.7's grade against 40 ps of skew,
400 ps of insertion and an SRAM lead of -20 to 80 ps, derived as the base's are from 800 ps:

=======  ===========  =========  ==============  ==============
corner   clock        skew (ps)  insertion (ps)  SRAM lead (ps)
=======  ===========  =========  ==============  ==============
SS       ``pix_clk``  33.2       258.7           46.3 to 76.4
SS       ``cfg_clk``  27.0       200.0           n/a
TT       ``pix_clk``  24.5       193.7           23.0 to 51.8
TT       ``cfg_clk``  19.3       146.7           n/a
FF       ``pix_clk``  25.0       160.2           9.0 to 37.4
FF       ``cfg_clk``  15.3       117.1           n/a
=======  ===========  =========  ==============  ==============

The grade's views (``build/views/grade_1250``) are written as the base's are, each corner's timing model in
a session of its own, from the grade's constraints with ``pix_clk`` at 800 ps. Grade sign-off run 13 gives
it +22.4 ps of setup at SS and +9.0 ps of hold at FF, the hold in both modes.

Power on the sustained workload is 72.3 mW in the same run (base 68.4 mW, goal 78 mW), of which the SRAMs
take 44.8 mW, their leakage included (the whole block leaks 2.0 mW at TT, nearly all of it in the SRAMs).
The static IR drop counts 2.63 mW for every active SRAM (2.5 mW scaled to the clock) and is 0.89% on VDD
and 0.80% on VSS with the same bumps. These figures are estimates for the same reasons as the base's
(Estimates).

4K derivative
-------------

The 4K derivative (``millpond_shr_4k``) is a block of its own for a 4K camera head at 240 frames/s, with
the base's function on lines of at most 3840 pixels. It has the base's ports, clocks, modes, register map,
port budgets, 28-clock latency and layer use, and differs in these:

==============================  ==========================================  ==========================================
item                            base                                        4K derivative
==============================  ==========================================  ==========================================
longest line                    7680 pixels                                 3840 pixels (RASTER_ERROR above it)
ID register                     0x4D505348                                  0x4D50344B
SRAMs                           15 ``fakeram_256x128``                      8 ``fakeram_256x128``
die                             377.14 x 155.52 um                          304.83 x 127.44 um (38,848 um2)
core                            372.82 x 151.20 um                          300.51 x 123.12 um
``s_axis_*`` pins               west edge, below the SRAM row, 0.864 um     west edge, y = 2.5 to 38.7 um, 0.576 um
``m_axis_*`` pins               east edge, below the SRAM row               east edge, y = 8.2 to 112.5 um
supply bump rows                y = 28, 78 and 128 um                       y = 28 and 78 um
views                           ``build/views/base``                        ``build/views/4k``
==============================  ==========================================  ==========================================

The SRAM row stands along the north edge of the west part, 193.76 um long, and the east part is free to
full height. The south edge carries ``pix_clk`` at its middle (x = 152.4 um), the scan pins at the quarter
points of their stripes and the register port, as in the base. The derivative's pins were placed by the pin
placer for its own floorplan, so its LEF must be used, not the base's. They are kept as a table,
``4k/pins.txt`` (pin, layer, box in 1/1000 um, and ``FIXED`` where the pin is fixed), from which the
derivative is now built. In the top level the base sits as
``u_core``, so every instance path in the netlist, the SPEF and the scan listing
(``build/4k/flow/scan_chains.txt``) starts with ``u_core.``.

Sign-off's mean clock arrival at the registers, to which the port budgets count, from 4K sign-off run 5
(release 1.7), with the base's from base run 19:

=======  =======================  =======================
corner   ``pix_clk``              ``cfg_clk``
=======  =======================  =======================
SS       248.5 ps (base 230.7)    194.3 ps (base 184.8)
TT       185.9 ps (base 172.3)    142.6 ps (base 135.4)
FF       150.6 ps (base 139.4)    113.1 ps (base 107.8)
=======  =======================  =======================

The derivative's own clock tree, from ``make 4k-check-clocks`` on release 1.7's derivative against the base's
42 ps of skew, 420 ps of insertion and SRAM lead of -21 to 82 ps (layout flow note, section "4K derivative"):

=======  ===========  =========  ==============  ==============
corner   clock        skew (ps)  insertion (ps)  SRAM lead (ps)
=======  ===========  =========  ==============  ==============
SS       ``pix_clk``  33.0       265.2           36.5 to 45.3
SS       ``cfg_clk``  27.4       208.8           n/a
TT       ``pix_clk``  21.8       196.4           17.1 to 26.2
TT       ``cfg_clk``  19.3       152.6           n/a
FF       ``pix_clk``  19.7       158.8           5.1 to 14.3
FF       ``cfg_clk``  16.1       121.8           n/a
=======  ===========  =========  ==============  ==============

The square-division revision keeps the derivative's tree (``make 4k-split-check-clocks``), and every figure
above holds for it within 0.1 ps (``pix_clk`` at SS: 32.9 ps of skew, 265.3 ps of insertion and an SRAM lead
of 36.4 to 45.3 ps).

4K sign-off run 5 gives the derivative +12.4 ps of setup at SS and +3.5 ps of hold at FF, the hold in both
modes. Power on the sustained workload (3840-pixel lines at the 4K raster's 280-clock line gap) is 50.2 mW at
TT in the same run, against a goal of 53 mW. The eight SRAMs take 24.3 mW of it: the configured 2.5 mW each,
0.13 mW of leakage each, and 3.2 mW times the share of clocks in which each is accessed. A line-store bank is
accessed in 20.1% of the clocks on the workload, since a bank is asked for a word every 8 clocks, and draws
about 3.3 mW; the store schedule bounds it at one read and one write in 8 clocks (25%), 3.4 mW. The block
outside the SRAM macros draws 25.9 mW, 4.9 mW of it in the clock tree's buffers and gates. The static IR drop
is 0.97% on VDD and 0.79% on VSS with the two bump rows, against 3%. These figures are estimates for the
same reasons as the base's (Estimates).

4K square-division revision
---------------------------

The square-division revision (``millpond_shr_4k_split``) drops in for the derivative. It has the
derivative's cells in the same places, fill included, and the same clock tree, pins, outline, ID, port
budgets and latency, so the derivative's LEF, pin table and bump plan serve it unchanged
(``build/views/4k_split`` holds its own views, and ``make 4k-split-views`` checks its LEF's pins against
the derivative's). It adds CONTROL bit 1, SPLIT_QUADRANT: with the bit set and committed, the
full-resolution envelopes restart at column 1920 and line 1080 from the next frame start on, for quad-link
3G-SDI square-division output. With the bit clear the revision behaves exactly as the derivative, and
software finds the feature by writing bit 1 and reading it back.

The change is made in metal and vias alone, from 34 of the derivative's spare cells, and the derivative's
scan listing holds for it. 4K square-division sign-off run 5 gives +12.5 ps of setup at SS and +3.5 ps of
hold at FF, 50.2 mW on the sustained workload, and 0.97% of static IR drop on VDD, the derivative's figures
but for 0.1 ps more setup. Two spare flops stand at the top level as ``spare_29_cfg_flop_1`` (the working
bit) and ``spare_29_pix_flop`` (the shadow); the revision's constraints give the shadow's D the crossing
bound and hold exception of the other shadows (``constraints/split_spares.sdc``).
