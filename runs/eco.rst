Split-quadrant ECO
==================

The split-quadrant revision is made by ``make eco`` from the routed base: ``flow/eco.tcl`` reads
``build/flow/9_route.odb`` and the base sign-off run's parasitics, adds the change as gates, legalizes the
new cells with every base cell locked, reroutes the nets whose pins changed and writes
``build/eco/9_route.odb``, its DEF, the revision's scan listing and, through ``flow/gds.py``, its GDS. The
patched RTL (``eco/rtl.patch``) is synthesized only as the reference for equivalence. The whole stage takes
about a minute, of which detailed routing is 3 seconds.

The change
----------

The changed cones are small and follow from the patch, so the script builds them around registers whose
names synthesis keeps, rather than copying synthesized cones. Copying would have brought in the whole read
multiplexer of ``csr_rdata[1]``, which depends on every register bit 1 of the block.

===================================  =====  ===============================================================
group                                cells  what it is
===================================  =====  ===============================================================
CONTROL bit 1 and its shadow         2      ``split_working`` and ``split_shadow``, beside bit 0's flops, on
                                            bit 0's clock leaves, scan enables and chains
their next-state logic               8      bit 0's next-state cells cloned with bit 1's write data and
                                            registers (five of them copies of the inverter chain behind
                                            the shadow's feedback)
column seam, beat 1920               6      decode of ``beat_stage[6]``, AND with the shadow, OR into the
                                            D input of ``restart``
line seam, line 2160                 6      decode of ``line_stage[4]``, AND with the shadow, OR into the
                                            D input of ``first_line``
CONTROL read-back                    8      address and access decode, AND-OR into ``csr_rdata[1]``
total                                30
===================================  =====  ===============================================================

Both flags are registered, so the loop itself gains no gate. Only the flags' own D cones grow.

Rounds
------

Round 1 stopped in legalization, because the sign-off parasitics loaded for the timing before the change
held no wire for the pins that the new flops added to two clock leaves (STA-3192), and the stage runs
under no-guess. Those nets are now estimated again, and the message is allowed for this stage alone.

Round 2 routed clean but stopped at its closing report (STA-1010): the constraints had been read before
``split_shadow`` existed, so their list of shadow registers, whose loads from ``cfg_clk`` are bounded by a
maximum delay, lacked it, and its input looked like an unconstrained crossing. The constraints are now read
again before the closing timing.

Round 3 took ``csr_req`` for the read-back straight from its port, where every other load sits behind the
port's hold buffer. Hold from ``csr_req`` to ``csr_rdata[1]`` came to +2.5 ps at FF on the flow's own
extraction. Round 4 takes every port input from behind its input buffer, and the script stops if a port has
none. That path then has +21.9 ps, and no path through a new cell has less. A last run only mended the
revision's scan listing, which had lost the escapes in the register names, and changed no cell or wire.

===============================  ============  ===========  ===========
figure                           base          round 3      round 4
===============================  ============  ===========  ===========
worst setup, SS (ps)             +24.1         +24.1        +24.1
worst hold, FF (ps)              +7.2          +2.5         +7.3
worst hold through a new cell    n/a           +2.5         +21.9
===============================  ============  ===========  ===========

The table uses the flow's extraction (``build/eco/reports/eco_after.txt``). Round 4 is the committed
script (``a642e38``).

Sign-off figures
----------------

The sign-off command judged round 4 at commit ``a642e38`` with ``--only slack,electrical,frozen,equiv,
placement`` (``build/so_eco_1``), and the frozen check again with the SRAMs' placement kept
(``build/so_eco_2``, commit ``787a947``). The router and DRC figures are the revision's whole sign-off
run 2 (commit ``ed17cbe``). The loop figures come from ``make loop-paths`` on each layout with
its own sign-off parasitics.

===========================================  ===============  ===============
figure                                       base, run 5      revision
===========================================  ===============  ===============
cells added / moved / removed / resized      n/a              30 / 0 / 0 / 0
nets rerouted                                n/a              85
setup, func SS (ps)                          +31.2            +31.2
hold, FF, both modes (ps)                    +5.6             +5.7
max loop odd_envelope, SS (ps)               +69.8            +68.6
min loop odd_envelope, SS (ps)               +58.1            +56.9
``restart`` D cone, SS (ps)                  +376.2           +214.8
``first_line`` D cone, SS (ps)               +491.5           +366.2
flags into the loops, SS (ps)                +317.4           +317.0
pix_clk skew, SS, own check (ps)             39.0             39.1
cfg_clk skew, SS, own check (ps)             28.4             28.4
pix_clk insertion, SS, own check (ps)        244.9            245.0
routed utilization, own check                54.0%            54.0%
envelope bins, densest                       63.2%            63.2%
router violations, sign-off DRC              0, 0             0, 0
===========================================  ===============  ===============

The loops lose about a picosecond, from the rerouted clock leaf and the flags' output nets, which now
also reach the seam's OR gates. The pix_clk skew rises by 0.1 ps and stays under the 42 ps bound with
2.9 ps to spare. The new flops are sinks of the same leaves as bit 0's, so no clock buffer was added or
moved, and the frozen check passes the clock tree with only those two sinks listed.

Own checks on the revision
--------------------------

``make eco-own-checks`` at commit ``787a947``: SLVT 10.4% of 55,947 cells, clocks within 42 ps of skew
and 420 ps of insertion at every corner and mode, every floorplan target met with 1,294/1,294/1,295/1,294
... on ``pix_clk`` and 914/914 on ``cfg_clk``, the scan shift through all ten chains (chain 2 inverts, with
its odd length), the reset X check on the patched RTL, and the own equivalence proof of the routed
revision against the patched RTL in 28 s.

On the gated base (release 1.3)
-------------------------------

The base was rebuilt with the SRAM clock gates (power record under ``runs/``), and the ECO ran on it with
one edit. Its scan step puts each new flop behind its reference flop and moves the next flop's ``SI`` onto
the new flop's output. On the rebuilt base, the flop after ``control_shadow`` in its chain is a spare flop,
which keeps ``dont_touch``, and the router refused the disconnect (ODB-0370). The scan step now lifts
``dont_touch`` on that flop for the reconnection alone and sets it again. No query changed.

Split-quadrant sign-off run 9 (commit ``676a418``, with ``--record``) counts 27 cells added, 0 moved,
removed or resized, 84 nets rerouted, chains of 1,297 and 918 flops, setup +18.8 ps at SS, hold +7.5 ps at
FF and 67.99 mW on the workload. Every check passed but the equivalence check, which left one register's
next state undecided: ``u_upsampler.max_low[0][1][1][16]``, bit 16 of an 8 x 14 product that the base's
netlist and the patched RTL's netlist build in different ways. The check stops at 50,000 conflicts, and
``patience = 4`` in a copy of the configuration left that limit as it was. Run on the check's own remaining
miter (``equiv/abc.rest.aig``), ``yosys-abc`` with ``&fraig -x -C 2000000`` reduces it to nothing, and the
own equivalence proof of the routed revision against the patched RTL (``make eco-equiv``) passes in 45 s.
The item was listed in ``signoff/pending`` as a limit of the sign-off command, with the own proof standing
in. The base was then rebuilt twice more (its pins from release 1.2's table, placement at a density of
0.58 with full coverage of registers over SRAMs, and a tighter skew bound for the tree builder, power
record under ``runs/``), and on that base the check decided every register: split-quadrant sign-off run 10
passed equivalence, and the pending row was removed. Run 10 (on the inputs of commit ``9601b0f``, with ``--record``) counts
31 cells added, 0 moved, removed or resized, 88 nets rerouted, chains of 1,297 and 918 flops, setup
+12.9 ps at SS, hold +8.9 ps at FF and 68.24 mW. The own checks pass on its layout, the equivalence proof
in 78 s and the frame across both seams among them.

On this base the shadow's cloned next state is seven cells: the ``AO32`` and a copy of the six-cell chain
(three inverters and three buffers, ``rebuffer342`` to ``rebuffer350``) that the base's repair left on bit
0's shadow feedback, where one inverter would serve. The working bit's is two cells (an inverter and the
``AO33``), and its write data comes through the existing input buffer of ``csr_wdata[1]``. With the two
flops, 12 cells of seam decode and 8 of read-back, that makes 31 cells, well inside the 150-cell budget,
as listed by comparing the routed revision's DEF with the base's (release 1.6 build). The revision is
released as made on this base, since the base respin that would have made it again was not accepted
(base respin record).

Pictures
--------

``make eco-picture`` (``flow/eco_picture.tcl``) draws the revision with its new cells marked. The seam decode
beside the envelope loop (left) and CONTROL bit 1 beside the register port (right):

.. image:: ../doc/eco_seam_cells.png
   :width: 290
.. image:: ../doc/eco_control_cells.png
   :width: 290

The whole revision:

.. image:: ../doc/layout_split_quadrant.png
   :width: 600


On the release 1.7 base
-----------------------

The mended RTL gave a new base (commit crossing record), and the same ECO script made the revision on it
with no change. It adds 30 cells, moves, removes and resizes none, and reroutes 84 nets. The shadow's
cloned next state is six cells this time, the ``AO32`` and a copy of the five-cell chain (three inverters,
a ``BUFx2`` and a ``BUFx3``) that the base's repair left on bit 0's shadow feedback, where one inverter
would serve. The working bit's is again two cells, and the seam decode and read-back are as before. The
chains are 1,297 flops (chain 2) and 919 (chain 8). The equivalence proof of the routed netlist against
the patched RTL took 42 s. ``build/eco/reports/eco_cells.txt`` lists the cells.

.. image:: ../doc/eco_seam_cells.png
   :width: 290
.. image:: ../doc/eco_control_cells.png
   :width: 290
