4K square-division change
=========================

The 4K square-division revision (``millpond_shr_4k_split``) adds CONTROL bit 1 and the seams at column 1920
and line 1080 to the routed 4K derivative in metal and vias alone (specification, section "4K
square-division revision"). ``make 4k-split`` first checks that the rebuilt derivative is the release 1.4
layout (``make 4k-split-start-check``, every one of 634,268 objects against the committed digest) and that
the committed spare table still matches the derivative's spares, then runs ``flow/split.tcl`` on
``build/4k/flow/9_route.odb`` with the derivative's sign-off parasitics. The script takes every gate from
the derivative's spares, reconnects pins, removes the wires of the nets whose pins changed and routes them
again. The stage takes about a minute. Figures here come from commit ``cf35f1c`` (the change as first
written closed in one round) and the revision's sign-off runs 1 and 2 on it.

Spare query
-----------

``make 4k-split-spare-query`` lists every island's free spares with the Manhattan distance from the
island's centre to the logic that the change joins. All 40 islands were free, each with the full mix. The
nearest islands, the register port's and the repeaters' (distances in um):

======  ==============  =======  ==========  ==========  ==========  ======
island  kind            restart  first_line  beat_stage  line_stage  shadow
======  ==============  =======  ==========  ==========  ==========  ======
02      coverage        27.9     14.9        41.3        35.1        217.6
03      grid            15.2     28.2        9.5         33.4        174.5
04      coverage        49.8     34.7        38.3        14.4        184.4
06      grid            46.2     59.2        32.7        39.0        143.5
09      grid            77.2     90.2        63.7        70.0        112.5
13      grid            108.2    121.2       94.7        101.0       81.5
21      grid            179.4    164.3       167.8       144.0       41.9
22      grid            170.2    183.2       156.7       163.0       19.5
26      register_port   180.7    193.6       167.2       173.4       9.0
27      register_port   188.6    201.6       175.2       181.4       1.1
======  ==============  =======  ==========  ==========  ==========  ======

The shadow's spare is the nearest free ``pix_clk`` spare flop to the CONTROL shadow, ``spare_27_pix_flop``
(14.6 um). Islands 3 and 4 hold the stage flops' neighbourhoods and island 2 lies between both flags, so
the compares take those three, with one term from island 6. The envelope unit's dense bins keep islands out
of the flags' own neighbourhood, so 15 um is the closest any island comes to ``restart``.

Spares used
-----------

``make 4k-split-spare-table`` writes ``4k_split/spares.txt``. The change takes 34 spares:

=======================  ==================================================  =====================
group                    spares (type x count, island)                       joins
=======================  ==================================================  =====================
working bit              ``SDFHx1`` (27), ``INVx2``, ``AND2x2``, ``AO32x1``  ``control_working``'s
                         (21)                                                load and hold terms,
                                                                             ``csr_wdata[1]``
shadow                   ``SDFHx1`` (27), ``INVx2``, ``AO32x1`` (22)         ``control_shadow``'s
                                                                             load, hold and reset
read-back                ``AO32x1`` (26)                                     ``csr_rdata[1]``'s D
shadow's net             ``BUFx4f`` (13), ``BUFx4f`` (9)                     the two compares
column seam              ``NOR2x1``, 2 ``INVx2``, 3 ``AND2x2``, ``AO21x1``,  ``beat_stage[6]``'s QN,
(``restart``)            ``AO22x1``, ``OA21x2``, ``AO32x1`` (3);             ``restart``'s D
                         ``OA21x2`` (6); ``AO21x1``, ``AO22x1`` (2)
line seam                ``NOR2x1``, 2 ``INVx2``, 3 ``AND2x2``, ``AO21x1``,  ``line_stage[4]``'s QN,
(``first_line``)         ``OA21x2`` (4); 2 ``AND2x2``, ``AO32x1`` (2)        the decode's ``AND4``,
                                                                             ``first_line``'s D
=======================  ==================================================  =====================

That is 30 logic spares, two buffers and two flops, from islands 2, 3, 4, 6, 9, 13, 21, 22, 26 and 27.
The derivative keeps 568 of its 600 logic spares (the buffers count among them) and 21 of its 23 spare
flops. ``build/4k_split/reports/spares_used.txt`` gives each spare's
distance to the nearest cell that is not a spare.

The change, with the used spares and the rerouted nets marked, then island 3 beside the column seam's stage
flops, which holds most of the column compare (left), and island 27 beside the register port, which holds
both spare flops (right):

.. image:: ../doc/layout_4k_split.png
   :width: 600

.. image:: ../doc/split_island_03.png
   :width: 290
.. image:: ../doc/split_island_27.png
   :width: 290

The read-back first stopped in the reading of the plan (design review, finding T1): bit 0's read term in
the derivative reads ``control_working``'s ``QN`` straight into an ``AOI21``, and ``csr_rdata[1]``'s next
state is one ``AO332``. The shared step now takes the CONTROL decode from the working bit's load term
after checking that its cone reads only ``csr_addr``, and the hold from the ``AO332``'s two-input term.

Routing
-------

The script rerouted 78 nets (``build/4k_split/reports/split_nets.txt``): the 34 output nets of the used
spares and the nets that they read or replace, with the tie nets of the ten islands. Sign-off's frozen
check counts 79 rerouted nets and 0 cells added, removed, resized or moved. The router's last iteration had
0 violations, and sign-off's routing and DRC checks pass.

The extra net is ``u_core.u_regport._1133_``, from ``_2260_/Y`` to ``_2262_/A1`` and ``_2264_/C``. Its
pins did not change and the script did not remove its wire, and its wires and vias are the derivative's
(1.188 um, 8 vias). Only the 18 x 18 nm minimum-area patch on M2 at ``_2264_/C`` (188.109, 3.627 um) now
sits east of its via instead of west. The patch lies beside ``_2264_/B`` on ``net668``, which the change
rerouted because the shadow's next-state gate (``spare_22_AO32x1``) now reads it. The router's first pass
gave ``net668`` a new path near the two ``OA211`` gates, and its repair pass put the old path back and laid
``_1133_`` again in the same region, with the patch on the other side. The frozen check compares every
shape on every layer, patches included, so it counts the net, while the script lists only the nets whose
pins it changed. A rerun of the change on the same inputs stopped after each pass showed ``_1133_``
unchanged after the first pass and changed from the second on, and the whole rerun gave the same DEF. The
spot is about 45 um from the nearest used spare. The router reports no markers for its first pass, so
which spacing markers led it there was not seen. Release 1.5's chroma-bypass change reroutes 31 nets by the
script and by sign-off alike; the three extra nets of its first run on release 1.2 can't be traced, since
those layouts are not kept.

D cones
-------

One round closed. Before the change the figures are on the derivative's sign-off parasitics, after it on
the revision's (sign-off run 1), with ``make 4k-split-cones``:

=================================  =========  =========  ==============================================
path                               before     after      worst path after
=================================  =========  =========  ==============================================
``restart`` D, setup at SS         +470.6 ps  +402.9 ps  the old decode, through the ``AO32``
through the column seam's terms               +433.6 ps  ``beat_stage[6][11]``, islands 3, 6, 2 and 3
from the shadow to ``restart``                +468.2 ps  two repeaters, the ``AO32``'s A3
``restart`` D, hold at FF          +41.5 ps   +59.8 ps
``first_line`` D, setup at SS      +507.8 ps  +423.6 ps  the old decode, through the ``AO32``
through the line seam's terms                 +452.0 ps  ``line_stage[4][6]`` by the tapped ``AND4``,
                                                         islands 4 and 2
from the shadow to ``first_line``             +467.5 ps  two repeaters, the ``AO32``'s A3
``first_line`` D, hold at FF       +46.4 ps   +63.4 ps
=================================  =========  =========  ==============================================

Every cone stays well above the +214.8 ps floor that the Layout flow note sets (section "4K
square-division revision"). The old decode now passes through one more gate, which costs each flag 50 to
80 ps and adds the same to hold. The shadow's path from island 27 runs about 180 um through the two
``BUFx4f``:

.. code-block:: text

    220.3  spare_27_pix_flop/CLK
    309.1 v spare_27_pix_flop/QN
    366.3 ^ spare_22_INVx2_1/Y
    411.7 ^ spare_13_BUFx4f/Y
    450.7 ^ spare_09_BUFx4f/Y
    506.7 ^ spare_03_AO32x1/Y
    507.5 ^ u_core.u_envelope.restart$_DFF_P_/D    slack 468.2

The worst hold paths through the used spares are a chain neighbour's scan input behind the shadow's spare
flop, +23.4 ps (``sum_max_11[23]/SI``, whose net the shadow's inverter now also loads), and the working
bit's D, +27.9 ps at ``cfg_clk``.

Against the derivative
----------------------

=================================  =====================  ========================
figure                             derivative (4K run 2)  revision (run 1)
=================================  =====================  ========================
setup at SS, func                  +25.9 ps               +26.0 ps
hold at FF, both modes             +6.7 ps                +6.7 ps
hold through the used spares       n/a                    +23.4 ps
power, workload run                49.2 mW                49.2 mW
static IR drop, VDD                1.02%                  1.02%
pix_clk skew at SS, own check      39.7 ps                39.7 ps
cfg_clk skew at SS, own check      40.5 ps                40.5 ps
SRAM lead at SS, own check         44.8 to 54.8 ps        44.8 to 54.9 ps
chains                             1215, 7 x 1216, 2 x    1215, 7 x 1216, 2 x 917
                                   917
spares left (logic, flops)         600, 23                568, 21
cells added, moved                 n/a                    0, 0
=================================  =====================  ========================

The worst setup path of the block is the derivative's own and moves by 0.1 ps with the extraction of the
changed nets. Sign-off run 1 passed every check but the record, which needs a first run with ``--record``
(sign-off run 2). The own checks on the revision all pass: spare check with the used list (34 in use),
chains, scan shift simulation, four-state reset, SLVT 10.4%, skew, insertion and SRAM lead, the equivalence
proof of the routed netlist against the patched RTL (24 s), and the spare table check with its damaged
case.

Not checked
-----------

The fast corner's hold figures
of the change use the sign-off command's extraction, whose three corners share one set of wire
parasitics.

On the release 1.7 derivative
-----------------------------

On the derivative laid out again for release 1.7 the same query takes 34 spares from islands 4, 8, 12,
15, 19, 20, 21, 24, 25 and 29, and the change reroutes 78 nets. Both spare flops stand in island 29 beside
the register port, and the column compare's first level in island 12, between the two groups of
``beat_stage[6]`` flops, which costs ``restart``'s D cone most of its budget (commit crossing record,
section "Square-division cones"). The equivalence proof took 18 s. Island 12 (left) and island 29 (right):

.. image:: ../doc/split_island_12.png
   :width: 290
.. image:: ../doc/split_island_29.png
   :width: 290
