SRAM clock branch
=================

The SRAMs must be clocked about 40 ps ahead of the registers, so that their inputs, which need 50 ps of
hold, take few hold cells. Their clock pins are taken off ``pix_clk`` before the tree is built and hung on
it afterwards. Each ``fakeram_256x128`` has its clock pin at the top of the macro, 84 um above the logic,
and it loads 25 fF. We tried four ways of hanging them, all on the 380.48 by 151.20 um core, judged at the
clock tree stage.

Joining each SRAM's own ``BUFx12f`` to the tree net whose arrival fitted best, with the buffer at the foot
of the channel, left the SRAMs 11 ps late to 27 ps early: the wire up to the pin with 25 fF at its end costs
about 50 ps. Putting the buffer beside the pin instead, the fitting nets were the root and first-level
trunks, and the stubs to fifteen channels slowed the whole tree by 32 ps. Restricted to the lower half of
the tree, the choice fell on two small nets that then carried eight SRAMs each, and the SRAMs came 27 to
63 ps late. A group branch from the root without buffers at the pins gave 650 ps slews and SRAMs 200 ps
late::

    4   124.9   20.6   67.8  171.7 ^ sram_clock_branch_0/Y (BUFx16f_ASAP7_75t_L)
              654.5  288.6  460.4 ^ u_envelope.u_line_store.g_bank[0].u_sram.u_macro/clk (fakeram_256x128)

The branch that stayed has a trunk buffer beside the root, a ``BUFx16f`` for each group of three or four
SRAMs at the foot of their channels and a ``BUFx12f`` beside every clock pin, so the long wires carry only
buffer inputs. The trunk takes the clock net (port, root or first level) whose arrival fits best, which is
the port net. The middle group (coarsest store and coarse store banks 0 and 1) is the nearest to the trunk
and leads by about 70 ps.

============================= ================== ==============
SRAM clock                    lead on registers  hold cells
============================= ================== ==============
buffer at foot, fitted net    -11 to +27 ps      553
stubs on the lower half       -63 to -27 ps      690
group branch from the root    -225 to -121 ps    4,373
branch with pin buffers       +42 to +71 ps      401
============================= ================== ==============

The last row is on the final core. Hold cells count those of the tree stage only, at the fast corner with
a margin of 10 ps. The lead is read at the slow corner with estimated wires and was not measured again on
the routed design.
