Layout flow
===========

MILLPOND-SHR is laid out flat: one die of about 377 by 156 um, the fifteen SRAMs in a single row along the
north edge and all logic in the strip below them. This note derives the outline, the SRAM channels and the
power grid, and says how the scripts under ``flow/`` build them. The tools behind each step are listed in
``tools/README.rst``.

Outline
-------

Utilization counts standard cells (taps included, fill and decap not) and macros over the core area, and
the specification asks for 54%. The macros take 15 x 16.72 x 84 = 21,067 um2. The first plan assumed
8,000 um2 of routed cells, which gave a core of 366.98 by 146.88 um. The first placement of the full RTL
on that core came to 56.0% (9,109 um2 of cells). Most of the difference is scan, since each of the 12,179
flops grows by about a quarter when it becomes an ``SDFHx1``.

We first sized the core for about 10,200 um2 of routed cells, assuming that the clock tree, hold cells and
repair after the tree add two points. That gave 380.48 by 151.20 um. The first routed pass on it came to
52.9% with 9,366 um2 of cells, so routing had added only 0.4 points to the placement. The outline was then
corrected once, keeping the height and the strip below the SRAMs:

.. code-block:: text

   core = (9,366 + 21,067) / 0.54 = 56,357 um2
   height = 151.20 um (560 rows), width = 56,357 / 151.20 = 372.7 um

The scripts round the width to whole sites (6,904 x 0.054 = 372.82 um) and keep the height a multiple of
eight rows. The row pitch of 0.27 um and the M4 track pitch of 0.048 um only meet every 2.16 um, and a
multiple of eight rows is what lets an SRAM stand flush with the top of the core with its M4 pins on the
track grid. The aspect is 2.47, and the routed design came to 54.0%. A ring of 2.16 um round the core
holds the pins.

======================== ==================
item                     size
======================== ==================
core                     372.82 x 151.20 um
die                      377.14 x 155.52 um
SRAM row                 346.80 x 84.00 um
logic strip below it     372.82 x 67.20 um
======================== ==================

The floorplan check (``flow/check_floorplan.tcl``) adds half a point to a placed design, takes a routed one
as it is, and accepts 53% to 55%. ``make check-route`` runs it on the routed design.

SRAM row and channels
---------------------

Every ``fakeram_256x128`` has its 267 signal pins on its west edge, on M4, spread over the full 84 um
height. We stand them in pairs with the west one mirrored (MY), so that both pin edges of a pair face one
channel, and pairs abut on their blank edges. The coarsest store's single SRAM keeps R0 and gets a channel
of its own on its west side. From west to east the row holds the line store banks 0 to 7 as four pairs, the
coarsest store, and the coarse store banks 0 to 5 as three pairs. The script finds each SRAM by its master
and by the store and bank in its name, so the row follows the RTL's hierarchy and no coordinate is typed
for an instance.

A pair channel carries 534 wires, which leave the pins on M4 and turn south on the vertical layers. In a
12 um channel M3, M5 and M7 give 333, 250 and 187 tracks, about 740 after the power straps, so the channel
is about 70% used before any wire crosses it. At 10 um that rises to 85%, which is too tight next to the
pin access, and each extra micron costs the row eight microns of the 26 um that it has to spare. The first
routed pass used 8.6% of the routing resources, with no overflow, so the channels stay at 12 um.

.. code-block:: text

   15 x 16.72 + 8 x 12 = 346.8 um of 372.82 um

The spare 26 um lie east of the last coarse store bank, where the position and gain units and the video
output sit. Rows inside a channel are kept, but they get soft blockages before global placement. Without
them the placer fills the channels and routing overflows at their mouths; the interface registers gather
just below each channel instead. Every SRAM keeps a 2 um keep-out, cut out of the rows by the tap cell step.

Pins
----

Video enters on the west edge and leaves on the east edge, both within the logic strip. The register port,
clocks, resets and scan ports are on the south edge, and ``pix_clk`` is fixed at the middle of that edge so
that its tree starts at the centre of the logic. Side pins are on M4 and south pins on M5. The pins that the
script fixes (``pix_clk`` and the scan pins) get the placer's own size, one M5 wire wide (0.024 um) and
0.084 um long, because a wider pin breaks the M5 width table.

Power grid
----------

=========== ========== ========= ============================================
layer       width (um) pitch     purpose
=========== ========== ========= ============================================
M1, M2      0.018      rows      cell rails; the M2 copy lands the via stacks
M5          0.12       5.4       straps over the logic
M5 (SRAM)   0.12       2.976     straps over each SRAM, joining its M4 bars
M6          0.288      5.4       straps, over the SRAMs too
M7          0.544      21.6      straps from M6 up to the mesh
M8          1.6        10        mesh, VDD at y = 5.5 + 10k, VSS 5 um above
M9          1.6        10        mesh and supply pins, VSS at x = 5 + 10k, VDD 5 um east
=========== ========== ========= ============================================

Pitches are those of one net, with the other net's strap beside it. The SRAM supply pins are full-width M4
bars every 0.768 um, so M5 straps over each macro reach all of them and pass the current to the M6 straps
above. M8 and M9 carry nothing but supply, and signals stop at M7. Every M1 rail segment, in the SRAM
channels and beside the macros too, has at least one via stack to an M5 strap of its own net.

Two via arrays need wider cut pitches than pdngen chooses: V6 (M6 to M7) at 0.078 um and V8 (M8 to M9) at
0.114 um, or the spacing rules of those cuts fail at sign-off.

Note that M7 carries full-height straps at a 21.6 um pitch, where the architecture planned short stubs
between M6 and M8, because pdngen has no stub form. M7 runs vertically with a track every 0.064 um (the
platform's track grid), so one 21.6 um pitch holds about 337 tracks. A 0.544 um strap keeps signal wires
at the wide-metal spacing of 0.072 um, which closes every track whose centre lies within 0.088 um of the
strap, 0.72 um or 11 tracks. The VDD and VSS straps of a pitch close 22 tracks, 6.5% of them, although
their metal covers only 5.0% of the width. Over the core the 18 pairs close 396 of the 5,825 M7 tracks
(6.8%), counted on the routed base.

Signals still route on M2 to M7 without overflow. The global route of the layout that sign-off run 5
passed ends with no overflow on any layer and uses 5.0% of the M7 capacity, and run 5 measured 21,120 um
of M7 wire, 4.7% of the 448,610 um routed.

Bumps
~~~~~

Each rail has a bump every 50 um in both directions. Both rails share the bump rows at y = 28, 78 and 128
um, which leaves about 25.5 um to the bottom and to the top of the core, and within a row VDD sits at x =
15 + 50k (8 bumps) and VSS 25 um further east at x = 40 + 50k (7 bumps). A bump is a 16 um pad. The
sign-off configuration ties it to the M9 straps of its own net that lie under it, with a feed point every
1.6 um over the 16 um of each strap, and not to every strap, since a feed on every strap hides the drop.
The M8 and M9 pitch of 10 um is chosen for the pads. With the pad centre halfway between two straps of its
net, each pad covers two M9 straps of its net (5 um either side), and two M8 straps of its net cross them
under the pad (2.5 and 7.5 um from the row), so the current enters the mesh through V8 arrays right under
the pad.

Drop
~~~~

The static drop is taken at the power of the workload run with 2.5 mW added for every SRAM. The grid was
sized at release 1.0's power, before the SRAM clock gates, when the SRAMs carried three quarters of the
current, at about 4 W/mm2 over their own area against 1.1 W/mm2 in the logic strip:

.. code-block:: text

   total                 115.8 mW, 165 mA a rail at 0.7 V
   SRAMs                 15 x (3.34 + 2.5) mW = 87.6 mW over 15 x 16.72 x 84 um
   logic and clocks      28.2 mW over 372.82 x 67.2 um
   M8 or M9 strap        0.4 ohm/sq / 1.6 um = 0.25 ohm/um
   M8 or M9 mesh         0.4 x 10 / 1.6 = 2.5 ohm/sq a direction

The first grid had M9 at a 24 um pitch and M8 at 21.6 um, and was fed at one 1.6 um point a bump. At that
pitch a bump's point sat up to 15 um along M9 from the first M8 strap of its net. The VSS bumps then on the
top row (y = 150 um) drove 6 to 7 mA each down 15.2 um of M9 to the M8 strap at y = 134.76 um, which is
3.8 ohm and about 25 mV before any current reached a cell. The VSS bumps on the row at y = 100 um had 8.4
and 13.2 um to go, and the logic strip had only the VSS row at y = 50 um, at its north edge. VSS dropped
9.3% (65.1 mV) and VDD 4.0% (28 mV), and no VSS pin of the block sat less than 35 mV above ground.

On the present grid and bumps, at release 1.0's 115.8 mW, the worst drop was 1.26% (8.85 mV) on VDD and 1.48%
(10.4 mV) on VSS, against the limit of 3% (21 mV). The logic strip stayed under 5.7 mV on both rails. Both
worst spots were the SRAM clock leaf buffer of bank 1 in the top row of the first channel. A channel's rows
reach the grid through a single M5 pair, and the ``BUFx12f`` sits about 4 um along the thin M1 and M2 rails
from it, above the last M6 strap at y = 148.5 um. That spot has room to spare, so the channels keep their one
M5 pair. At the gated power of 68.4 mW the same grid drops 0.86% (6.05 mV) on VDD, at a second-level
``pix_clk`` tree buffer in the logic strip, and 0.79% (5.5 mV) on VSS, at a ``pix_clk`` leaf buffer near the
south edge (base sign-off run 19).

Scan
----

After the floorplan every ``DFFHQN`` flop is rebuilt as an ``SDFHx1`` of the same threshold, under the same
name, with its test enable on ``scan_en``. The RTL already ties every clock gate's test enable to
``scan_en``, and the swap checks that. ``SDFHx1`` has only ``QN``, so every link of a chain inverts, and the
shift test has to expect the data inverted once per flop.

The chains are stitched after global placement, by location. Chains 0 to 7 take the flops clocked from
``pix_clk`` and chains 8 and 9 those of ``cfg_clk``, found by following each clock pin back through the
clock gates to its port. Each domain is cut into vertical stripes with equal counts, one chain each, and a
chain climbs the west half of its stripe and comes back down the east half. No chain ends on a
synchronizer's first stage, because that flop samples the other clock. ``build/flow/scan_chains.txt``
lists every chain in order.

Placement
---------

Global placement aims at a density of 0.58, timing and routability driven. Every cell of the envelope unit
gets one site of padding on each side, which holds the envelope unit's bins below 65% density and leaves
room for the split-quadrant ECO beside the loop. The target density is kept that low so that the bins where
the envelope's line registers meet the curves logic stay below 65% as well. After the chains are stitched,
every port gets a buffer, repair fixes slew, capacitance and fanout (``scan_en`` gets its buffer tree here),
setup is repaired with ideal clocks, and the cells are legalized. The paths that setup repair had to mend
are kept in ``build/flow/reports/before_repair.txt``, because they mark the RTL stages with the least slack.

The own floorplan check measures the envelope unit's density in bins of 40 rows square over the row area,
without fill, and fails any bin that holds an envelope cell at 65% or more. A bin with less than a quarter
of a bin in rows (a sliver at a channel's edge or at the SRAM row's foot) is judged together with the
neighbouring bin that has the most rows, since alone it would read far too dense from a few cells. A
crowded sliver beside an emptier bin therefore passes at the joint density, which is a weakness of the
rule. ``tests/cases/floorplan_sliver.tcl`` crowds a channel-edge bin just over a quarter bin of rows, and
the check must fail it (``make test-floorplan-check``).

Spare cells
-----------

The block carries spare cells, so that a change found after the base layers are made can be done in metal
and vias alone. ``flow/spares.tcl`` inserts them as a stage of its own, right after global placement and
before the chains are stitched, so that the spare flops join the chains and the tree like any other flop.
``flow/spare_plan.tcl`` holds the mix below, which the stage and the own check both read.

Mix
~~~

A change to the control logic of this block looks like CONTROL bit 2 (specification, section
"Chroma-bypass revision"). The netlist builds ``control_working`` as an ``AO33`` of load and hold, the hold
term being the inverted load, the inverted clear and ``Q``, and ``control_shadow`` as an ``AO32``. A new
working bit then takes an ``AO32``, an ``AND2`` for its hold term and an inverter for ``Q`` from the
flop's ``QN``. A new shadow takes an ``AO32`` and an inverter. A read-back term is one more ``AO32``,
and-ing the access, the address decode and the bit and or-ing the product with the old next state of the
read data bit at its flop. A select split off the ENABLE select is an ``AND2`` and a ``NAND2`` beside each
group of output registers. That is about ten gates beside the register port, two flops, and a pair of gates
or buffers at each of a few places along the output stage. Each island holds about one such change's local
gates:

=================  =====  ==========================================================================
cell (LVT)         count  purpose
=================  =====  ==========================================================================
``INVx2``          2      polarity, ``Q`` from a spare flop's ``QN``
``NAND2x1``        2      decode, the inverted half of a split select
``NOR2x1``         1      decode
``AND2x2``         3      a gated select or enable, a hold term with its clear
``OR2x2``          1      a new term into a read-data or clear path
``AO21x1``         1      set or merge
``AO22x1``         1      two-way select
``AO32x1``         1      register bit with load and hold, as the netlist's own enable flops
``OA21x2``         1      a clear into a select
``BUFx4f``         1      repair of a new net with fanout
``BUFx2``          1      repair, hold
``TIELOx1``        1      ties every input of the island's logic spares and every spare flop's ``D``
=================  =====  ==========================================================================

That is 15 logic spares and one tie cell, 1.40 um2, per island. Spare flops are ``SDFHx1``, the scan flop
of the block, so that they are scan flops from the start.

Islands and their places
~~~~~~~~~~~~~~~~~~~~~~~~

Islands are found by query on the globally placed design; no coordinate is typed in. An island packs its
cells into two neighbouring rows, one site apart, from its centre, with room for three spare flops, so it
spans about 5 um by 0.54 um. A place is legal when the whole box is: each row's cells within one row
segment and clear of taps, outside every SRAM's 2 um keep-out, 3 um inside the core, 1 um from any other
island, and in no density bin of the envelope check (40 rows square) that holds an envelope cell unless
that bin, island included, is at most 45% full at global placement. The own check holds those bins under
65%. The tree and repair added 4 points to them in the base and legalization spreads a bin by a few more,
so 45% keeps the islands out of the envelope unit's crowded bins and its padding, while the sparse bins
in the SRAM channels, where a row is only 7.9 um long and the packing is centred on the row, stay open.

#. Grid: the centre of each cell of a 31 um by 22.4 um grid over the core (12 columns, 7 rows from the
   core's south-west corner), where legal. The base gets 33 grid islands and the grade 34.
#. Dense islands beside the control logic: three around the centroid of the register port's cells,
   two around that of the parameter bank's, and three at the centroids of the output registers
   (``m_axis`` flops) taken in thirds from west to east, each at the nearest legal place.
#. Coverage: while a register lies more than 35 um (Manhattan, cell origin to island centre) from every
   island, an island goes to the legal place nearest that register, on a 2 um search grid. A register
   that global placement left over an SRAM can be legalized into the channel on either side or below
   the SRAM row, so each of the three points west, east and south that are clear of the keep-outs must
   be covered. Up to release 1.2 only the nearest was taken, and on the gated base legalization put one
   register in the far channel, 48 um from any island, which the own check failed. The base gets 15
   coverage islands, the 1.25 GHz grade 12.

The cells are placed on legal sites in the rows' orientation and set ``FIXED``, so legalization places the
logic around them and no later step moves them. The distance bound stated for the layout is 40 um: every
register, the output registers included, has an island within 40 um on the placed and routed design.
Insertion covers every register to 35 um at global placement. Most registers move far less than 5 um in
legalization and repair, but a few move up to 18 um, so the own check measures the bound again on the
finished layout (32.3 um on release 1.7's base).

Spare flops
~~~~~~~~~~~

=========  =====  ===============================================================================
clock      count  where
=========  =====  ===============================================================================
pix_clk    16     one in each of the eight dense islands, one in every fifth of the others, west to
                  east, until 16
cfg_clk    7      two in each register-port island, one in the westmost parameter-bank island
=========  =====  ===============================================================================

Each spare flop's clock pin is joined at insertion to the clock's own net, the one that the ungated
registers hang on, so the tree builder takes it as a sink of an ungated branch. None hangs on a clock gate:
1,780 of the 1,829 ``cfg_clk`` flops sit behind per-register gates that open only on their own address,
and the ``pix_clk`` shadow gate opens only on the commit load, which the pix reset does not open, so a
spare there could never serve a new register bit with a clear (Design review, finding M1). ``SE`` joins
``scan_en``, ``D`` the island's tie cell, and the stitch puts ``SI`` and ``QN`` on a chain.

The counts keep the chains balanced (finding M3): ``pix_clk`` has 10,354 flops, chains of 1,294 and 1,295,
and with 16 spares 10,370, six chains of 1,296 and two of 1,297; ``cfg_clk`` has 1,829, 914 and 915, and with
7 spares 1,836, two chains of 918. The split-quadrant ECO then adds one flop to a ``pix_clk`` chain of 1,296
and one to a ``cfg_clk`` chain, and each domain still differs by one at most, which the own check allows.

A spare flop costs clock power on every edge although its data never changes: its clock pin (0.49 fF) and
its share of the leaf wire, and the internal clock energy of the Liberty view, about 2.5 fJ a cycle in all,
so about 3 uW at 1.188 GHz and 0.25 uW at 100 MHz. The 16 ``pix_clk`` spares cost about 0.05 mW and the 7
``cfg_clk`` spares under 0.002 mW, about 0.04% of the block's power; the run record gives the measured
figure.

Cost
~~~~

The base has 56 islands: 840 logic spares, 56 tie cells and 23 flops, 919 cells, and about 87 um2 or 0.15
points of utilization on a 56,370 um2 core (the own floorplan check counts them). Release 1.2's base had
49, with 33 grid and 8 coverage islands: the gated base places its registers differently, and a register
over an SRAM is now covered on both sides and below. The grade has 54 (34 grid, 12 coverage).

Protection
~~~~~~~~~~

Logic spares, their tie cells and the tie nets get ``dont_touch`` at insertion, so no repair resizes,
buffers or removes them. A ``dont_touch`` flop stops the tree builder, so the spare flops are set
``dont_touch`` from the first repair on (placement repair), released only for the tree builder, and set
again right after the tree is built, before any repair behind it (finding M4). The routed stage compares
every spare with the list that the insertion wrote (``build/flow/spares.txt``): it fails if a spare is
missing or its master or place has changed.

Own check
~~~~~~~~~

The floorplan and scan check (``make check-floorplan``, ``make check-route``) learns the spares: the count
of each type in each island against the mix, each spare inside its island's box, every input of a logic
spare and every spare flop's ``D`` on a tie cell's net, no logic spare's output loaded, every spare flop
clocked from its port with no clock gate on the way, on a chain, and the chains still balanced. A revision
that uses spares names them in a list (make variable ``SPARES_USED``); those are exempt from the tie and
unloaded-output rules, and still counted (finding M5). ``tests/cases/`` holds damaged copies that the
check must fail: a spare removed, a spare's input left floating, and a spare flop moved behind a clock gate.

Layout constraints
------------------

Sign-off times the two modes apart, with ``scan_en`` and ``scan_mode`` held by case analysis in
``constraints/func.sdc`` and ``constraints/shift.sdc``. The layout repairs one set of constraints, so it
reads ``constraints/flow.sdc``, which sources the functional file and releases both scan controls. Every
scan link (``QN`` to ``SI``) then gets hold repair along with the functional paths, which covers the shift
mode too, since hold does not depend on the period. The scan controls get an input delay and a bound of
half a shift period, with no hold check, because they only change while the clocks run at 10 ns.
``scan_mode`` also reaches ``csr_ack`` through the register port's reset hold, and that path is not timed.

Clock tree
----------

``flow/clock_tree.tcl`` builds the ``pix_clk`` and ``cfg_clk`` trees from their south pins with
``BUFx8``, ``BUFx12f`` and ``BUFx16f`` cells, a ``BUFx24`` root and a skew bound for the tree builder of
60% of the own check's bound (25 ps in the base, 24 ps in the grade; 30 ps up to release 1.2). Clock wires are
estimated on M5 (19 ohm/um) instead of the platform's mean of 51 ohm/um. Branches behind the clock gates
are balanced with the rest, and a gate whose registers hang directly on its output gets one buffer, so that
every register has a tree.

The SRAMs are taken off the clock before the tree is built, since the tree builder would give them a tree
of their own, far ahead of the registers. Each SRAM is clocked through its own clock gate (``u_macro_gate``
in ``sram_256x128``, specification section "Power"), and it is the gate's clock input that is taken off.
Afterwards the SRAMs get a branch of their own: a trunk buffer beside the root, one buffer for each group of
three or four neighbouring SRAMs at the foot of their channels, and each SRAM's gate beside its clock pin.
That pin lies at the top of the macro and loads 25 fF, so it must end a short wire. Hung on the stubs of
the tree, the 80 um climb to the pin put the SRAMs up to 60 ps behind the registers. The trunk takes its
input from the clock net (port, root or first level) whose arrival brings the SRAMs closest to 40 ps ahead
of the registers' mean, so that their inputs need few hold cells. ``build/flow/reports/sram_clocks.txt``
lists the lead of each SRAM at the clock tree stage, on estimated wires and with the derates. The own
clock check measures the lead again on the routed layout (section "SRAM clock gates"), and only its
figures are quoted as the SRAM lead.

SRAM clock gates
~~~~~~~~~~~~~~~~

The gate takes the place of the pin buffer that stood beside each SRAM's clock pin up to release 1.2, with
the drive of one. The RTL's ``ICGx1`` can't drive the pin: into 30 fF at SS it gives a 432 ps slew (572 ps
into 40 fF, about what the 84 um climb and the pin load from the channel's foot), against the 60 ps clock
slew limit. Placed ahead of each pin buffer instead, it would add a stage of about 40 ps at SS, which the
branch can't win back, since its trunk already takes the port net. So the layout gives each SRAM's gate the
master ``ICGx8DC_ASAP7_75t_L`` and moves it to the pin buffer's old place. Into 30 fF at SS, from a 40 ps
input slew, its output rises 2.6 ps after that of the LVT ``BUFx12f`` that it replaces, with a 48 ps
slew against 38 ps. The RVT ``ICGx5p33DC`` would take 25.6 ps more. The gate's clock pin loads 5.7 fF
against the buffer's 2.3 fF, on the group buffers' nets.

The enable of each gate is computed by the store's logic in the clock before the edge that it lets through
and climbs the channel as a data net. The gate's own clock-gating check (setup and hold of ``ENA`` against
the rising ``CLK``, from the cell's Liberty) times it in both modes and at both corners, with no exception.
``SE`` is on the ``scan_en`` tree like every other gate's.

The lead of each SRAM on the registers' mean in ps, from the own clock check (``make check-clocks``,
derates off) on release 1.7's routed base, with release 1.2's routed base (run 11) beside it:

==========================  ============  ============  ============  ============  ============
SRAMs                       SS, 1.2       SS            TT            FF, 1.2       FF
==========================  ============  ============  ============  ============  ============
line store, banks 0 to 3    45.1 to 46.1  43.3 to 44.0  21.5 to 22.1  14.6 to 15.5  8.4 to 9.1
line store, banks 4 to 7    56.3 to 56.9  52.0 to 52.8  29.9 to 30.7  24.7 to 25.3  16.5 to 17.3
coarsest, coarse 0 and 1    67.0 to 67.7  64.1 to 65.3  41.6 to 42.8  35.1 to 35.7  28.4 to 29.6
coarse banks 2 to 5         54.7 to 55.5  48.1 to 48.9  26.1 to 26.8  23.1 to 23.9  12.8 to 13.6
==========================  ============  ============  ============  ============  ============

Against release 1.2 the leads shrank by 2 to 7 ps at SS and by 6 to 10 ps at FF. The gate itself adds 2.6
ps and loads the group nets more. The registers' tree, now built to a tighter skew bound (see below), arrives
about 9 ps later at SS and 5 ps later at FF than release 1.0's (sign-off's mean clock arrival, base sign-off
run 19 against run 5), and the SRAMs, whose trunk joins that tree, follow it by about as much. The lead
shrinks toward the fast corner because the branch's long wires keep their delay while the registers' tree,
mostly cells, gets faster. The SRAMs' inputs need 50 ps of hold, checked at FF, so the smaller lead of the
line store's banks there shows up as hold cells (power record under ``runs/``), and their setup is checked
at SS.

The own clock check reads every SRAM clock pin behind its gate at each corner and mode. It fails where a
pin is not driven by a clock gate, where a lead falls outside -21 to 82 ps, or where the SRAMs' late
arrivals spread by more than 103 ps. These bounds are a guard band chosen around the branch's aim, not
timing limits, which sign-off judges on the paths themselves. The aim is 40 ps ahead of the registers'
mean. An SRAM may lead by up to the tree's skew bound (42 ps) more, and may fall behind the mean by half
that bound, because at FF the branch's wires keep their delay while the registers' tree speeds up. The
spread bound is the window's width. The 1.25 GHz grade applies -20 to 80 ps from its 40 ps skew bound.
``make test-sram-clock-check`` damages one SRAM's clock three ways and sees each fail for its own reason:
four delay cells ahead of its gate (``tests/cases/sram_clock_delay.tcl``, 368 ps behind the registers),
the gate taken onto the clock port (``sram_clock_early.tcl``, 173 ps ahead) and a buffer between the SRAM
and its gate (``sram_clock_ungated.tcl``).

The constraints are then read again with ``clock_tree_built`` set, so the port budgets count from the mean
clock arrival. Setup is repaired at the slow corner, and hold at the fast corner with a margin of 10 ps,
with the ``HB`` delay cells allowed. Every stage from here on loads both corners.

The first routed pass (release 1.0) read the tree at the clock tree stage, on estimated wires:

=============================== ===================================
figure (first routed pass)      value
=============================== ===================================
pix_clk register arrival, SS    224 to 247 ps, tree skew 23 ps
cfg_clk register arrival, SS    179 to 192 ps, tree skew 12 ps
SRAM lead on the registers      42 to 71 ps
hold cells, tree stage          401
hold cells, global route stage  691
scan_en tree                    9 buffers, at most 32 pins a net
=============================== ===================================

The plan budgeted 3,000 to 3,500 hold cells in shift mode. Release 1.0 needed 1,065 and release 1.7's base
has 1,371 (``hold`` instances of the routed layout, counted by ``flow/hold_cells.py``), because the chains
are ordered by location and most links carry enough wire.

Skew bound
~~~~~~~~~~

The own clock check (``make check-clocks``) holds each tree to 42 ps of skew, 5% of the 841.7 ps period
(42.1 ps). The bound is the tree's share of the cycle budget. Of every period the flops take 100 to
120 ps at SS (Design review, finding R8), the setup uncertainty takes 25 ps for the jitter of
``pix_clk`` and a margin, and logic gets the rest. With the tree at its bound, clock and margin take at
most 67 ps (8%) and every stage keeps about 655 ps of logic. Sign-off allows the same 5% for the skew of
the port registers. Insertion is held to 420 ps, half the period, so that the 5% early and late derates on
the tree cost at most another 5% of the period (2 x 5% x 420 ps = 42 ps).

Because sign-off propagates the clocks, skew is not part of the uncertainty. The skew between a path's own
launch and capture flops goes straight into its slack, and the worst setup slack of +31.2 ps in sign-off
run 5 already contains it. The own bound is a guard on the tree as built, measured over every flop of the
clock. A 5% share keeps the tree's spread of the same order as the uncertainty and the worst slack, so the
tree can't take a larger part of the cycle than the margin that the constraints and the layout leave.

The bound is tight. ``make check-clocks`` at commit ``c526dac`` on the layout of sign-off run 5 gave
39.0 ps of ``pix_clk`` skew at SS, 3 ps under the bound, and 28.4 ps for ``cfg_clk``.
The split-quadrant ECO hangs its new flops on existing leaves, and ``make eco-check-clocks`` measures the
skew again on the revised layout.

With the SRAM gates the first base measured 40.9 ps at SS with the builder bound at 30 ps, and the grade
the same 40.9 ps against its 40 ps bound. The routed tree comes out about a third over the builder's bound
at SS, so the builder now gets 60% of the own bound. Release 1.7's base measures 40.1 ps of ``pix_clk``
skew at SS, 1.9 ps under the own bound, and 26.6 ps of ``cfg_clk`` skew. The tree builder reports that such
a bound leaves it no skew to spend on timing, and it balanced the tree. Release 1.6's base had its registers
clocked about 50 ps later at SS than release 1.2's (52 ps by the base respin record's mean late arrival,
226.1 to 278.4 ps), and release 1.7's, built with the same settings, clocks them about 40 ps earlier than
release 1.6's (sign-off's mean clock arrival, 271.1 ps in base run 17 and 230.7 ps in base run 19). The
first gated base, built with the 30 ps bound and placed at a density of 0.60, signed off with +18.8 ps of
setup and 1,004 hold cells, and the base of releases 1.3 to 1.6 with +12.9 ps and 1,479 (power record under
``runs/``). The two changes were made together, so their shares of that cost were not separated. Release
1.7's base signs off with +25.4 ps (base sign-off run 19).

For the 1.25 GHz grade the bound is derived again from 800 ps in the same way: 5% gives 40 ps of skew and
half the period 400 ps of insertion. Flops, uncertainty and a tree at its bound then take at most 185 ps
(23%), and logic keeps about 615 ps a stage. ``make grade-check-clocks`` applies 40 and 400 ps (the
make variable ``CLOCK_TARGETS``). On release 1.7's grade it gives 33.2 ps of ``pix_clk`` skew and
27.0 ps of ``cfg_clk`` skew at SS.

Routing
-------

Signals are routed on M2 to M7 and clocks on M4 to M7, and M8 and M9 carry only the supply. Global routing of
release 1.7's base uses 8.74% of the resources with no overflow, the tightest gcell at 92% just below the
mouth of a coarse store channel, so no layer gets an adjustment. ``flow/global_route.tcl`` repairs setup and
hold on the global routes, and the stage stops if either is missed, so that no design that misses timing is
routed in detail. ``flow/detail_route.tcl`` routes in detail on eight threads, runs ``check_antennas``
(ASAP7 has no antenna rules, so it finds nothing), places fillers of each threshold voltage, connects the
supplies and writes the database and the DEF. Only then are the wires extracted for the timing reports,
since extraction drops the router's patches.

GDS and pictures
----------------

``flow/gds.py`` streams the routed DEF out with KLayout, using the platform's layer map and the cells' GDS
where they lie, into ``build/flow/final.gds``. The SRAM has no layout in the platform and stays an empty
cell, as in a stock block. The script fails if a cell other than the SRAM has no layout or if the routes
have no vias. ``flow/route_pictures.tcl`` draws ``build/flow/routed.png`` and the global routing
congestion, ``build/flow/congestion.png``.

1.25 GHz speed grade
--------------------

The grade runs the same scripts on the same RTL with ``constraints/flow_1250.sdc``, which sets the period
to 800 ps and reads ``constraints/flow.sdc``; ``constraints/func_1250.sdc`` does the same for the
functional constraints. The functional file takes the period from there where it is set, so the scan port
budgets (40% of the period) and the crossing bounds (one period) follow it, and the grade keeps no second
copy of the constraints. Synthesis reads the grade's constraints; every layout setting is the base's.
``grade/grade.mk`` gives each target of the base a ``grade-`` twin that builds in ``build/grade_1250``,
so the base's stamps and databases are never touched. The rounds, the plan and their figures are in the
1.25 GHz speed grade record under ``runs/``.

4K derivative
-------------

The 4K derivative (``millpond_shr_4k``) is the base's RTL at a 3840-pixel line, with eight SRAMs, laid out
by the same scripts on an outline of its own. ``flow/levels.tcl`` holds what differs by level: the planned
core, the SRAMs of each store, the channel count, the SRAM clock groups, the side pin spacing and whether the
outputs may use the east edge's full height. The floorplan takes the level from the make variable ``TOP``;
every later stage and check finds it as the database's top block. The derivative's top level holds the
base's as ``u_core``, so the scripts name units through a prefix from the same table. ``4k/flow.mk`` gives
each target a ``4k-`` twin (``make 4k-place``, ``4k-gds``, ``4k-check-clocks``) that builds in
``build/4k``.

Outline
~~~~~~~

The trial synthesis of the derivative gave 46,167 instances, 46,159 standard cells and eight SRAMs (11,538
registers), against the plan's estimate of 46,000 and the 47,405 standard cells of release 1.3's base. Its
first placement, on the largest core that the plan allows (308.29 x 123.12 um), came to 51.9% with 8,482 um2
of cells. The base's cells grew by 3.1% from placement to the routed layout of release 1.3 (8,974 to
9,250 um2 by the own floorplan check), so the derivative's outline is taken for 8,743 um2 of routed cells:

.. code-block:: text

   macros = 8 x 16.72 x 84 = 11,236 um2
   core   = (8,743 + 11,236) / 0.54 = 36,998 um2
   height = 123.12 um (456 rows, 57 steps of 2.16 um), width = 36,998 / 123.12 = 300.5 um

======================== ==================
item                     size
======================== ==================
core                     300.51 x 123.12 um
die                      304.83 x 127.44 um
SRAM row                 193.76 x 84.00 um
logic strip below it     193.76 x 39.12 um
east part                106.75 x 123.12 um
======================== ==================

The die is 38,848 um2 against the limit of 40,000 um2, and the aspect is 2.44. A core of 120.96 um would
give 2.53, a little closer to the planned 2.5, but it leaves the strip under the SRAMs 2.2 um shallower, and
that strip carries the envelope unit, whose bins are the tightest of the block.

SRAM row and regions
~~~~~~~~~~~~~~~~~~~~

The row follows the data flow from west to east: the line store's banks 0 to 3 as two mirrored pairs, the
coarsest store's SRAM with a channel of its own, then the coarse store's two merged-row SRAMs (SRAMs 0 and
1) as a pair and its L1 row's SRAM (SRAM 2) alone, R0, with its own channel. A store's odd SRAM keeps R0 and
a channel to its west, as the coarsest store's does in the base, so the coarse store ends next to the east
part and no script names an instance.

.. code-block:: text

   8 x 16.72 + 5 x 12 = 193.76 um of 300.51 um

No placement region is set. The video input, the envelope unit and the pyramid settle in the strip under
the line store and the coarse store that they feed, and the upsampler, position, curves and gain fill the
east part at full height beside the video outputs. The channels keep their soft blockages.

Pins
~~~~

The west edge under the SRAM row is 37.1 um long (from the core's foot to 2 um under the SRAMs), too short
for the 51 video inputs at the base's 0.864 um (43.2 um). The derivative places its side pins on every
twelfth M4 track (0.576 um), so the inputs need 28.8 um. The outputs may use the east edge's full height,
since no SRAM stands there. The south edge is as in the base, with ``pix_clk`` at its middle and the scan
pins at the quarter points of their stripes. Up to release 1.4 the pin placer placed the derivative's
pins. The floorplan check holds the inputs to the west edge under the SRAMs, the outputs to the east edge
and the side pins to the level's spacing.

Since the derivative's base layers are taken as made, its pins are kept as a table, ``4k/pins.txt``, which
``make 4k-pin-table`` wrote with ``flow/pin_table.py`` from the routed derivative of release 1.4. It serves
as an integration view and as the derivative's pins. The table leaves out the supply pins, because the
floorplan that reads a table has none yet, and marks ``FIXED`` the 21 pins that the floorplan placed
by hand (``pix_clk`` and the 20 scan pins), which a floorplan from the table then fixes too. The derivative's
build takes the table only because a build from it matches the release 1.4 digest object for object
(``make 4k-gds FLOW=build/4k_pintrial/flow PIN_TABLE=4k/pins.txt``, then ``flow/layout_digest.py
compare``). A first trial, from a table without the status, differed in the status of those 21 pins
alone (``PLACED`` where the release has them ``FIXED``), so the status column was added. ``FLOW`` and
``PIN_TABLE`` reach the derivative's targets only from the command line of the make that is started by
hand (``PIN_TABLE=`` runs the placer). A sub-make inherits its parent's command line, and it must still
build the derivative in ``build/4k`` from its table.

Floorplan check
~~~~~~~~~~~~~~~

Four rules of the floorplan check come from the derivative's entry in the table of levels, and ``make
4k-test-floorplan-check`` (``tests/floorplan_check_4k.sh``) sees each of them fail on a damaged copy of the
placed layout:

=========================  ============================================  =================================================
rule                       damaged copy (``tests/cases/``)               message
=========================  ============================================  =================================================
side pins 0.576 um apart   ``pin_spacing_4k.tcl``, the two lowest west   ``ports s_axis_tdata[28] and s_axis_tdata[24] on
                           pins 0.528 um apart                           the west edge are 0.528 um apart, under 0.576 um``
outputs at full height     ``east_outputs_4k.tcl``, ``m_axis_tvalid``    ``port m_axis_tvalid at (200.024, 127.14) belongs
                           on the north edge                             on the east edge``
lone SRAM's own channel    ``sram_channel_4k.tcl``, coarse store SRAM 2  ``coarse_store 2 (R0) faces a channel of 8.00 um``
                           moved 4 um west
unit prefix ``u_core``     ``envelope_dense_4k.tcl``, the envelope's     ``envelope bin at (43, 11) um is 85.2% dense,
                           busiest bin filled to 85% with its own cells  limit 65%``
=========================  ============================================  =================================================

The placed layout must pass. Its lowest west pins stand 0.576 um apart and three of its outputs lie above
the SRAM row's foot, which the base's settings would fail, so its pass shows the derivative's spacing and
east edge at work. The unit prefix can't be damaged in a copy, since the level table gives it by the top
level's name. The closest case crowds a bin with cells of ``u_core.u_envelope``, which the density rule
finds only through the prefix. Without the prefix the placed layout itself would fail with "no cell of
u_envelope is placed". The script also runs the base's cases that name no base instance (a mirrored line
store bank, an input on the south edge, a spare removed and a spare input left floating), 11 checks in
all. The sliver case and the gated spare flop name the base's instances and run on the base only.

Clock tree and bounds
~~~~~~~~~~~~~~~~~~~~~

The bounds are derived as for the base, from the same 841.7 ps period: 42 ps of skew (5%), 420 ps of
insertion (half the period), and SRAM leads of -21 to 82 ps (half the skew bound behind the registers' mean
to the aim of 40 ps plus the skew bound ahead of it) with a spread of 103 ps. The SRAM branch has two
groups of four: the line store's banks, and the coarsest and coarse store SRAMs. Each SRAM's gate takes
the ``ICGx8DC`` beside its clock pin, as in the base.

Bumps
~~~~~

``make 4k-bumps`` writes the derivative's bumps from its floorplan with ``signoff/supply_bumps.py``, on the
base's 50 um grid from y = 28 um. The die is 127.44 um high, so the rows at y = 28 and 78 um fit and the
third row (128 um) falls outside it. ``make bumps`` writes the base's file, which is unchanged.

4K square-division revision
---------------------------

The square-division revision of the derivative (``millpond_shr_4k_split``) is made from the derivative as
laid out for release 1.7, in metal and vias alone, as the chroma-bypass revision is made from the base.
Every cell keeps its master, place and orientation, fill included, and the clock tree, pins and outline
stay as they are. The change takes 32 logic spares (two of them buffers) and two spare flops from ten of
the derivative's 42 islands.

Spares by group
~~~~~~~~~~~~~~~

``make 4k-split-spare-table`` runs ``flow/split_spares.tcl`` on the routed derivative and writes the spare
table ``4k_split/spares.txt``, one role and one spare a line. Each gate is the nearest free spare of its
function: the register-port gates are taken nearest to the register bit that they copy, as for the
chroma-bypass change, and a compare's gates nearest to a point that moves from the decoded stage flops
(first level) to the flag (last gate). ``flow/spare_query.tcl`` (``make 4k-split-spare-query``) lists the
free spares of each island with their distances to ``restart``, ``first_line``, the mean place of each
seam's stage flops and the shadow's spare, and the chosen islands are the nearest ones in that list:

==========================  ==========================================  ===================================
group                       spares                                      islands (distance)
==========================  ==========================================  ===================================
working bit (``cfg_clk``)   spare flop, ``AO32``, ``AND2``, ``INV``     29 (flop), 25 (gates), beside
                                                                        ``control_working``
shadow (``pix_clk``)        spare flop, ``AO32``, ``INV``               29 (flop, 5.4 um from the CONTROL
                                                                        shadow, and gates)
read-back of bit 1          ``AO32`` into ``csr_rdata[1]``'s D          24
shadow's net                two ``BUFx4f``                              19 and 15, at a third and two thirds
                                                                        of the way to the compares
column seam (``restart``)   ``NOR2``, two ``INV``, nine AND terms,      12 (33.2 um from the stage flops'
                            the final ``AO32``                          mean), 8, and 4 (20.6 um from
                                                                        ``restart``)
line seam (``first_line``)  ``NOR2``, two ``INV``, seven AND terms,     21 (18.6 um from the stage flops)
                            the final ``AO32``                          and 20 (9.3 um from ``first_line``)
==========================  ==========================================  ===================================

The column seam's stage flops stand in two groups: eight beside ``restart``, and bits 4, 5, 7 and 11 in the
east part near the line seam's stage flops, about 210 um away. Their mean place falls in the open between
the groups, so the column seam's first level takes island 12, about 105 um from either group, its second
level island 8, and its third level and last gate island 4, beside ``restart``. The line seam's tree stays
beside its own flops and ``first_line``, in islands 21 and 20.

A compare ands the shadow with every stage bit in the polarity that the seam needs and ors the product into
the flag's old D, which is the zero decode. The stage flops drive only ``QN``, so a bit that must be 0 is a
true term as it stands; of the bits that must be 1, the first pair goes through the island's ``NOR2`` and
the others through inverters. Beat 960 needs bits 6 to 9 at 1 and the other eight at 0; line 1080 needs
bits 3, 4, 5 and 10 at 1 and nine at 0. An island holds three ``AND2`` but one ``NOR2``, so the AND terms
also use the island's ``AO21``, ``AO22`` and ``OA21`` as two-input ANDs: the inputs that a term leaves
unused stay on the island's tie-low cell, which makes ``A1 A2 + 0`` and ``(A1 + 0) B``. The last gate is an
``AO32``, ``A1 A2 S + D D``, so the shadow joins at the last stage and the old decode passes through
one gate.

The line seam's zero decode already ands bits 6 to 9 in one ``AND4``, all of which must be 0 at line
1080, so that gate's output is tapped as one term in place of four bits. No partial term of the column
seam's decode can be tapped, because each of its ``AND4`` and ``AND5`` gates reads bit 6 or 7, which must
be 1 at beat 960. The query finds the taps in the netlist, so the counts follow from it: the column seam
takes 13 spares (11 terms and the shadow into 9 ANDs and the ``AO32``, with the ``NOR2`` and two
inverters) and the line seam 11.

Budgets
~~~~~~~

The budget of each D cone comes from measured slack, not from the period. On the derivative's own sign-off
parasitics, ``restart``'s D has +277.4 ps of setup at the slow corner and ``first_line``'s D has +516.4 ps,
with +42.8 and +54.8 ps of hold at the fast corner. ``restart``'s worst path is the zero decode from
``beat_stage[6][6]``, eight cells and about 420 um of wire out to the decode's ``AND4`` beside bits 4, 5
and 7 and back. In release 1.0's base, ``restart``'s D cone went from +376.2 to +214.8 ps with its ECO cells
beside the flop (+451.5 to +362.3 ps on release 1.3's base), so we keep each new cone at +214.8 ps or more:
the seam terms, the hops between islands and the shadow's run may spend 63 ps on ``restart`` and 302 ps on
``first_line``.

After the change, on the parasitics that the change extracts from the revision, ``first_line``'s D keeps a
setup slack of +441.7 ps and +60.9 ps of hold, well inside its budget. ``restart``'s D has +62.6 ps of setup
and +93.3 ps of hold, which is 152.2 ps under the floor. Its worst path is still the old decode from
``beat_stage[6][6]``. The column seam's first level in island 12 adds about 100 um of wire to the ``QN``
net of every beat stage bit, which had 2 to 18 um in the derivative, so that flop and the inverter behind
it are 136 ps slower, and the ``AO32`` adds 54 ps.

The shadow's net is the long one, about 170 um from island 29 to the column compare in island 4 and 75 um to
the line compare in island 20 (about 250 um of routed wire in all), and two spare ``BUFx4f`` repeat it. The
shadow holds still while a frame's beats pass, but its path to the flags is timed as a single-cycle path all
the same, with no exception.

Constraints and checks
~~~~~~~~~~~~~~~~~~~~~~

The revision's SDC wraps the derivative's and adds the shadow's spare flop to the shadows' crossing bound
and hold exception (design review M2); the sign-off configuration's crossing entry names the working and
shadow spares. Both are generated from the spare table by ``flow/split_spare_files.py``, and the revision's
build stops where the committed files and the derivative's spares disagree (``make 4k-split-spare-check``),
as the chroma-bypass change's does. The spare check takes the table as its list of used spares. The spare
flops are on the chains already, so the chains keep their lengths.

The change is ``flow/split.tcl``. It shares the chroma-bypass change's steps (``flow/spare_change.tcl``):
the working bit, the shadow and the read-back, the reroute of the changed nets only, the spare check and
the record. The compares' terms and tree are in ``flow/split_seams.tcl``, which the spare table's script
reads too, so both build the same tree. The read-back step finds its terms by query, and the derivative's
netlist builds them differently from the base's: bit 0's read term reads ``control_working``'s ``QN``
straight into an ``AOI21``, so the CONTROL decode is taken from the working bit's load term after checking
that its cone reads only ``csr_addr``, and ``csr_rdata[1]``'s next state is one ``AO332`` whose two-input
term is the hold (``Q`` and the inverted access). The step accepts these shapes by name and refuses any
other.

Start
~~~~~

The square-division revision (``millpond_shr_4k_split``) is made in metal and vias alone from the
derivative's spares, so it must start from the derivative's layout as made. The scripts can rebuild that
layout, but a rebuild that differed in one cell, filler or via would give the revision's frozen check a
wrong reference, against which it could pass wrongly. The made layout is therefore kept as a digest,
``4k_split/derivative.digest.gz``, which ``flow/layout_digest.py`` writes from a routed DEF. It has one
sorted line per object, compressed without a name or date (41 MB of text, 4.6 MB as committed):

==========================  ====================================================================
line                        holds
==========================  ====================================================================
``design``, ``units``,      the top level, the DEF units, the die and every row
``die``, ``row``
``via``                     each via definition
``pin``                     each pin shape, with layer, box, placement status, point and orientation
``inst``                    each instance (fill, taps, spares and the clock tree included), with
                            master, placement status, origin and orientation
``net``                     each net's pin and wire counts, and a hash of its sorted connections
                            and wires
``special``                 each supply net's shape count and hash on each layer
==========================  ====================================================================

A moved filler names the filler and a moved via names its net. The first line names the DEF, the second
gives the DEF's sha256, so that the digest can be held against the release run's DEF, and the last gives
the sha256 of every object line. The committed digest was written from the derivative as laid out for
release 1.7, whose DEF has the sha256 ``ccd8b598...``, and holds 632,370 objects, 572,698 of them instances.

``make 4k-split-digest`` writes the digest, and is meant to be run on the release layout alone. ``make
4k-split-start-check`` compares the present ``build/4k/flow/9_route.def`` with the digest and fails on any
difference, naming the first objects that differ. It reads the derivative as it stands and does not build it,
so on a fresh checkout ``make 4k-split`` stops at this check for want of the file until ``make 4k-gds`` has
run. ``make signoff`` builds the derivative first. ``make test-4k-split-start-check`` moves one filler by a
site in a copy of the DEF, and passes only if the check fails naming that filler alone:

.. code-block:: text

   inst FILLER_0_10: 'inst FILLER_0_10 FILLER_ASAP7_75t_L PLACED 2700 2160 N' in the digest,
       'inst FILLER_0_10 FILLER_ASAP7_75t_L PLACED 2754 2160 N' in the layout
   FAIL layout digest: 1 of 632370 objects of build/4k/checks/split_start/filler_moved.def differ from
       4k_split/derivative.digest.gz, first inst FILLER_0_10

Base respin
-----------

The base gave up half its setup margin in release 1.3, and before its layers are made we tried to win it
back on the base's level alone, so that the derivative and its square-division revision stay as released.
Synthesis builds the base's operators as release 1.2's run did (``SYNTH_LIKE``, from the choices that run
reported), the placement leaves synthesis's sizes and threshold voltages alone and the repair after it keeps
each cell's Vt, and the repairs aim at 15 and 10 ps of setup margin at the clock tree and global route. These
gave every attempt +34.8 to +50.7 ps of setup at sign-off. The clock rows did not close together. The SRAM
branch arrives at 161 to 200 ps at SS whatever the register tree does, so an FF lead of 7.2 ps needs the
registers' mean at about 235 ps or later, while a lead of at most 72 ps at SS on the middle group and a mean
of at most 240 ps need it earlier. Stronger register clock gates took the mean to 217 ps but broke the
skew, because the tree builder balances their branches by a delay model that the timer reads up to 25 ps
later, and a tighter builder bound brought the skew under 35 ps but the mean to 257 ps. Scan links alone
took more hold cells than the 1,200 aimed at for all of them. The attempts are settings ``a1`` to ``a4`` in
the table of levels, built only by ``make respin-route RESPIN=NAME`` (and ``respin-grade-route``) in
``build/respin``, and the base respin record under ``runs/`` gives the cone table that they answer and
their figures. Since no attempt met every target, the base, grade and revisions are built with the
default settings.

Both base revisions are made from the routed base, so their start must be the base whose layers are made.
``base/layout.digest.gz`` holds the release 1.7 routed base in the same form as the derivative's digest
(908,353 objects), and ``make base-start-check`` compares the rebuilt base with it before the split-quadrant
ECO and the chroma-bypass change run, so that either stops on any moved filler, cell, pin or wire and names
the first object that differs. ``make test-base-start-check`` shows it failing on a copy with one filler
moved by a site. ``make base-digest`` writes the file again (``BASE_DEF`` and ``BASE_SOURCE`` name the
layout and its description).

The square-division change reads steps that the other layouts share, so an edit made for them could move
the revision's metal while its own checks still pass. ``4k_split/revision.digest.gz`` holds the release 1.7
routed square-division revision (632,402 objects), and ``make 4k-split-revision-check`` compares the
rebuilt revision with it after the change. In ``make signoff`` a difference, even one via, fails the
revision. ``make test-4k-split-revision-check`` shows a filler moved by one site and a via moved by one
track each caught and named.

Running it
----------

``make place`` runs synthesis and every layout stage up to the legalized placement, and draws
``build/flow/placed.png``. ``make cts`` builds the clock tree, ``make route`` routes globally and in detail,
and ``make gds`` writes the GDS and the pictures. ``make report`` adds the timing at the slow corner, the
cells by unit and a global route for congestion of the placed design, and runs the floorplan check. Each
stage keeps a content stamp of its inputs and its command under ``build/flow/stamps``, so it runs again
only when one of them changes, not when a file is merely touched, and a stage that fails leaves no
database behind. Every stage writes its database and a DEF to ``build/flow``.
