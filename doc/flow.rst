Layout flow
===========

MILLPOND-SHR is laid out flat: one die of about 385 by 156 um, the fifteen SRAMs in a single row along the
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

The clock tree, hold cells and repair after the tree add about two points of that core, 1,080 um2, so we
size the core for about 10,200 um2 of routed cells:

.. code-block:: text

   core = (10,200 + 21,067) / 0.54 = 57,900 um2
   width = sqrt(57,900 x 2.5) = 380.5 um, height = 152.2 um

The scripts round the width to whole sites (7,046 x 0.054 = 380.48 um) and the height to a multiple of
eight rows (560 x 0.27 = 151.20 um). The row pitch of 0.27 um and the M4 track pitch of 0.048 um only meet
every 2.16 um, and a multiple of eight rows is what lets an SRAM stand flush with the top of the core with
its M4 pins on the track grid. Rounding the height down puts the routed estimate at 54.4% on a core of
57,529 um2, with an aspect of 2.52. A ring of 2.16 um round the core holds the pins.

======================== ==================
item                     size
======================== ==================
core                     380.48 x 151.20 um
die                      384.80 x 155.52 um
SRAM row                 346.80 x 84.00 um
logic strip below it     380.48 x 67.20 um
======================== ==================

The floorplan check (``flow/check_floorplan.tcl``) adds the two points to a placed design and takes a
routed one as it is, and accepts 53% to 55%. The figure is measured again on the routed design.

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
pin access, and each extra micron costs the row eight microns of the 34 um that it has to spare.

.. code-block:: text

   15 x 16.72 + 8 x 12 = 346.8 um of 380.48 um

The spare 34 um lie east of the last coarse store bank, where the position and gain units and the video
output sit. Rows inside a channel are kept, but they get soft blockages before global placement. Without
them the placer fills the channels and routing overflows at their mouths; the interface registers gather
just below each channel instead. Every SRAM keeps a 2 um keep-out, cut out of the rows by the tap cell step.

Pins
----

Video enters on the west edge and leaves on the east edge, both within the logic strip. The register port,
clocks, resets and scan ports are on the south edge, and ``pix_clk`` is fixed at the middle of that edge so
that its tree starts at the centre of the logic. Side pins are on M4 and south pins on M5.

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
M8          1.6        21.6      mesh
M9          1.6        24        mesh, and the block's supply pins
=========== ========== ========= ============================================

The SRAM supply pins are full-width M4 bars every 0.768 um, so M5 straps over each macro reach all of them
and pass the current to the M6 straps above. M8 and M9 carry nothing but supply, and signals stop at M7.

Two via arrays need wider cut pitches than pdngen chooses: V6 (M6 to M7) at 0.078 um and V8 (M8 to M9) at
0.114 um, or the spacing rules of those cuts fail at sign-off. With VDD and VSS straps on M9 every 24 um,
every bump of the 50 um bump pitch lies within 12 um of a strap of its own net. The static drop has not
been measured yet.

Note that M7 carries full-length straps at a 21.6 um pitch, where the architecture planned short stubs
between M6 and M8. pdngen has no stub form, and the straps take about 5% of the M7 tracks.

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

Global placement aims at a density of 0.60, timing and routability driven. Every cell of the envelope unit
gets one site of padding on each side, which holds the envelope unit's bins below 65% density and leaves
room for the split-quadrant ECO beside the loop. After the chains are stitched, every port gets a buffer,
repair fixes slew, capacitance and fanout (``scan_en`` gets its buffer tree here), setup is repaired with
ideal clocks, and the cells are legalized. The paths that setup repair had to mend are kept in
``build/flow/reports/before_repair.txt``, because they mark the RTL stages with the least slack.

Running it
----------

``make place`` runs synthesis and every layout stage up to the legalized placement, and draws
``build/flow/placed.png``. ``make report`` adds the timing at the slow corner, the cells by unit and a
global route for congestion, and runs the floorplan check. Each stage keeps a content stamp of its inputs
and its command under ``build/flow/stamps``, so it runs again only when one of them changes, not when a
file is merely touched. Every stage writes its database and a DEF to ``build/flow``.
