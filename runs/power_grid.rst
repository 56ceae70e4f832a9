Power grid and bumps for static IR drop
=======================================

The first whole sign-off runs passed every check but static IR drop, which is limited to 3% (21 mV) a
rail with 2.5 mW counted for every SRAM::

    FAIL  ir  0 of 2 items passed
        fail drop/VDD: 3.9967 % (at most 3), 28 mV at clkbuf_leaf_167_pix_clk (319.734, 6.21)
        fail drop/VSS: 9.2997 % (at most 3), 65.1 mV at sram_clock_leaf_1 (28.242, 151.74)

Cause
-----

We drew both rails from ``ir/VSS.voltage.csv`` and ``ir/VDD.voltage.csv`` and read the segment currents
beside each bump. The VSS map was not a hot spot but a floor: no VSS pin in the block sat less than 35 mV
above ground, and the worst one, at the top of the first SRAM channel, only added the far west end to it.
The drop sat between the feed points and the mesh. Each bump was one 1.6 um point on the nearest M9 strap,
and at an M8 pitch of 21.6 um that point lay up to 15 um along M9 (0.25 ohm/um) from the first M8 strap of
its net. The VSS bumps on the top row at y = 150 um drove 6 to 7 mA each down 15.2 um of M9, 3.8 ohm or
about 25 mV, and those at y = 100 um had 8.4 and 13.2 um to go with 9 to 11 mA. The logic strip had a single
VSS row at y = 50 um, on its north edge, so its south rows drew their current across 48 um of grid.

VDD was fed closer to the M8 straps, but its bump row at y = 25 um was the only one in the logic strip,
and the south rows at y = 6 um were 19 um from it, with the 24 um M9 pitch putting one strap under each
feed.

The SRAMs carry three quarters of the 115.8 mW (15 x 5.84 mW), so the SRAM row needed bumps of both rails
as much as the logic strip.

Fix
---

M8 and M9 now run at a 10 um pitch a net, 1.6 um wide, with the other net 5 um away. Each bump is a 16 um
pad, placed halfway between two M9 straps of its net and fed over the 16 um of both, one point every 1.6 um
(480 points for VDD, 420 for VSS). Two M8 straps of its net cross those straps under every pad. Both rails
sit on the bump rows at y = 28, 78 and 128 um, about 25.5 um from the bottom and top of the core, VDD at x
= 15 + 50k and VSS at x = 40 + 50k, so each rail keeps a 50 um pitch and every part of the logic strip and
of the SRAM row has a bump of each rail within about 26 um in y. M5, M6 and M7, the V6 and V8 cut pitches,
and the SRAM grid are unchanged, so signals see the same straps. The derivation is in the Layout flow note (Power grid).

The power stage and every layout stage after it ran again (about two and a half minutes), and sign-off ran
the grid, power and IR checks alone::

    PASS  grid         7 of 7 items passed, 264 s
    PASS  power        4 of 4 items passed, 531 s
    FAIL  ir           2 of 4 items passed, 820 s
            fail pending/drop/VDD: nothing fails under the pending row millpond_shr:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row millpond_shr:ir:drop/VSS: remove the row
            note: static, with ideal supplies: VDD at the 480 points of power.sources; VSS at the 420 points of power.sources

    drop/VDD: 1.2647 % (at most 3), 8.85 mV at sram_clock_leaf_1 (28.242, 152.01)
    drop/VSS: 1.483 % (at most 3), 10.4 mV at sram_clock_leaf_1 (28.242, 151.74)

The two open rows for the drop were then taken out of ``signoff/pending``.

Results
-------

========================== =============== ===============
figure                     before          after
========================== =============== ===============
VDD drop, worst            4.00%, 28 mV    1.26%, 8.85 mV
VSS drop, worst            9.30%, 65.1 mV  1.48%, 10.4 mV
VSS drop, least            35.3 mV         0.5 mV
logic strip, worst VDD/VSS 28.0 / 62.2 mV  5.7 / 5.7 mV
feed points VDD / VSS      21 / 21         480 / 420
power                      115.78 mW       115.84 mW
setup, extracted (SS)      +13.1 ps        +24.1 ps
hold, extracted (FF)       +6.2 ps         +7.2 ps
router violations          0               0
utilization                54.0%           54.0%
========================== =============== ===============

Timing is the layout's own after routing. Both worst spots are now the leaf buffer of bank 1's clock at the
top of the first channel, about 4 um along the M1 and M2 rails from the channel's one M5 pair and above the
last M6 strap. Every M1 rail segment has a via stack to an M5 strap of its own net.

Not checked here: the sign-off timing, routing, DRC and LVS checks on the new grid, which a whole run
covers. DRC matters most, since the V7 and V8 arrays now stand at twice as many crossings; their cut
pitches are the ones that passed before.
