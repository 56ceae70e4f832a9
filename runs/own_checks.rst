Own checks on the routed base
=============================

The clock and floorplan checks of the project were run on the routed base, ``build/flow/9_route.odb``, at
commit ``c526dac``. That database is the layout that sign-off run 5 passed. Its DEF carries the SHA-256
that the run lists among its inputs (``f0ad203c...``), and the content stamp of every stage from synthesis
to detailed routing matched its inputs before the checks ran, so none of the targets below remade a stage.
All of them passed.

========================  ===========================  ================================
target                    database                     result
========================  ===========================  ================================
``make check-clocks``     ``build/flow/9_route.odb``   6 of 6 corner and mode runs pass
``make check-route``      ``build/flow/9_route.odb``   all floorplan targets met
``make check-floorplan``  ``build/flow/6_place.odb``   all floorplan targets met
========================  ===========================  ================================

Clock tree
----------

``make check-clocks`` opens one timing session for each corner and mode, extracts the routed wires and
takes the SDC's derates off, so the tree is measured as built. Skew is the latest flop's late arrival less
the earliest flop's early arrival, over every flop of the clock. Insertion is the latest arrival of any
sink, SRAMs included. The SRAMs are clocked ahead of the flops on purpose and don't count for skew. Their
lead below is the earliest flop's arrival less the SRAM's, so a negative figure would mean an SRAM clocked
after some flop. The targets are 42 ps of skew and 420 ps of insertion for both clocks, and the layout
flow note derives them (Layout flow, Skew bound). The rows are copied from
``build/checks_signoff/clocks.txt``.

======  =====  =======  ======  =====  =========  =========  ======  ==============  ============  =======
corner  mode   clock    flops   SRAMs  earliest   insertion  skew    SRAM arrival    SRAM lead     verdict
                                       flop (ps)  (ps)       (ps)    (ps)            (ps)
======  =====  =======  ======  =====  =========  =========  ======  ==============  ============  =======
SS      func   pix_clk  10,352  15     205.9      244.9      39.0    151.1 to 181.1  24.8 to 54.8  pass
SS      func   cfg_clk  1,827   0      155.5      183.9      28.4    -               -             pass
SS      shift  pix_clk  10,352  15     205.9      244.9      39.0    151.1 to 181.1  24.8 to 54.8  pass
SS      shift  cfg_clk  1,827   0      155.5      183.9      28.4    -               -             pass
TT      func   pix_clk  10,352  15     152.9      181.9      29.0    116.1 to 143.4  9.5 to 36.8   pass
TT      func   cfg_clk  1,827   0      114.3      137.8      23.5    -               -             pass
TT      shift  pix_clk  10,352  15     152.9      181.9      29.0    116.1 to 143.4  9.5 to 36.8   pass
TT      shift  cfg_clk  1,827   0      114.3      137.8      23.5    -               -             pass
FF      func   pix_clk  10,352  15     121.2      146.6      25.4    96.1 to 121.8   -0.6 to 25.1  pass
FF      func   cfg_clk  1,827   0      90.3       111.5      21.2    -               -             pass
FF      shift  pix_clk  10,352  15     121.2      146.6      25.4    96.1 to 121.8   -0.6 to 25.1  pass
FF      shift  cfg_clk  1,827   0      90.3       111.5      21.2    -               -             pass
======  =====  =======  ======  =====  =========  =========  ======  ==============  ============  =======

The two modes give the same arrivals, because the case analysis on the scan controls touches no arc of the
tree. The tightest figure is the pix_clk skew at SS, 39.0 ps against the 42 ps target, with 3.0 ps to
spare. Insertion stays below 245 ps at every corner.

At FF the latest SRAM clock (121.8 ps) arrives 0.6 ps after the earliest flop (121.2 ps). That is no fault,
since the tree aims the SRAMs at the flops' mean arrival and not at the earliest flop. Measured against the
mean that sign-off run 5 reports for pix_clk at SS (221.8 ps), the SRAMs lead by 40.7 to 70.7 ps, as the
tree stage intends. Their input hold paths pass by +23.9 ps or more at FF in run 5, an estimate on the
SRAM's typical-only view.

Utilization
-----------

``make check-route`` runs the floorplan check (``flow/check_floorplan.tcl``) on the routed database, and
``make check-floorplan`` runs it on the placed one. The check's utilization is the area of every instance
whose master is not a fill or decap cell (master name starting with ``FILLER`` or ``DECAP``), each taken as
its master's width times height, plus the area of every macro, over the core area. Tap and end cells, clock
buffers and hold cells therefore count. A routed database is taken as it is. A placed one is raised by half
a point for the tree, hold cells and repair still to come. The check accepts 53% to 55%.

================================  ============  ===========  ===========  ===========  ====================
target                            database      cells (um2)  SRAMs (um2)  core (um2)   utilization
================================  ============  ===========  ===========  ===========  ====================
``make check-route``              routed        9,370        21,067       56,369.8     54.0%
``make check-floorplan``          placed        9,131        21,067       56,369.8     53.6%, 54.1% raised
================================  ============  ===========  ===========  ===========  ====================

The core is 372.82 by 151.20 um. Note that the check's own comment reads as if taps were left out, while
its code counts them, as the layout flow note states (Layout flow, Outline). The 7,925 ``TAPCELL`` instances
take 231 um2. Sign-off run 5 gives a cell area of 9,139.3 um2 without them and a utilization of 53.996%
with them, which is the check's figure.

The routed check's report::

    pass core 372.82 x 151.20 um, aspect 2.47
    pass utilization 54.0% routed, about 54.0% once routed (cells 9370 um2, macros 21067 um2)
    pass signals on M2 to M7 in 10 stage settings, supply pins on M9
    pass envelope at most 63.2% dense over 81 bins
    floorplan check: all targets met

1.25 GHz grade
--------------

The same checks run on the grade's layout as ``make grade-check-vt grade-check-clocks grade-check-route
grade-scan-sim grade-xcheck``, with the clock targets derived for 800 ps (40 ps of skew, 400 ps of
insertion), together with ``make check-grade-pins``, which compares the pins of the base's and the grade's
routed layouts. Their results on round 2's layout are in the 1.25 GHz speed grade record. ``make
test-grade-pins`` moves the 101 pins of the south edge up by 1 um in a copy of the grade's DEF, and the
comparison then fails (101 of 205 pins differ), as it must.

Not checked
-----------

``make test-clock-check`` and the other tests of the checks, which show that each check fails a damaged
design, were not run here. The clock figures are without derates, and sign-off's timing applies them.
