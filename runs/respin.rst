Base respin
===========

Release 1.3 left the base with half its setup margin, more hold cells and a later clock tree, and the base's
layers are about to be made. We tried to win these back in four attempts on the base's level, each judged
at the clock tree stage and global route before it was routed, and timed on the routed layout by the
sign-off command's slack and electrical checks. Every attempt gained setup margin, from +12.9 ps to between
+34.8 and +50.7 ps, but none met all the targets together, so by the joint rule (design review, finding B5)
release 1.5's base, grade and both base revisions stay as they are, and release 1.6 carries the rest of the
work on them. The attempts are kept as trial settings in the table of levels (``make respin-route
RESPIN=a2``); no default build takes one.

Cone table
----------

Before the first attempt we timed, on release 1.2's routed base and on release 1.5's, every setup endpoint
within 12 ps of the worst at SS. Release 1.2 is commit ``9377354``, rebuilt in a clone of its own; its
sign-off slack run on that clone read +25.3 ps, as its release run did. Release 1.5's is base run 16. Each
layout was read from its DEF with the Liberty files and SS parasitics of its own sign-off run and
``constraints/func.sdc``, on the open timer, which reproduced both runs' worst slacks to 0.1 ps
(``make respin-cone-timing``). The layout's own timer read release 1.2's worst endpoint 4.9 ps short, so it
was not used here. Release 1.5 has 35 endpoints within 12 ps of its +12.9 ps, release 1.2 has 97 within 12 ps
of its +25.3 ps, and the 121 of both were timed on both layouts.

The table groups them by register and takes each register's worst bit on release 1.5. The ends column
counts the bits within the window on release 1.2 and on release 1.5. The cause columns give the slack that
the bit's worst path lost from release 1.2 to release 1.5, by part, in ps (``flow/cone_table.py``):

* structure: the cells' own delay at synthesis's threshold voltages, less the widest net's share.
* Vt: the slack that the path gains when every cell takes back the threshold voltage that synthesis gave it,
  with the number of cells that the layout moved off it. This is also the expected gain of keeping them.
* fanout: the widest net's stage, with its pin count on release 1.5.
* tree: the launch clock's lead on the capture clock less the reconvergence credit.
* wires: the wire delay of the path.

The bit's worst path may start elsewhere on release 1.2, so the parts compare worst paths, not one path,
and the gain is the sum of the parts above 1 ps.

.. include:: cone_table.txt

Every cone has a Vt part. Release 1.5's layout moved 2 to 12 cells of each worst path off synthesis's
threshold voltage, and putting them back gains 1 to 46 ps on 30 of the 41 cones. The full adders that the
worst-path record named are one case of it: the timing-driven placement's sizing passes and the repair after
placement took SLVT full adders of the products to LVT. The structure part carries the products that
synthesis built otherwise after the SRAM gates (+57 ps on ``u_upsampler.weight[1][0][1]``, +30 to +46 ps on
four more cones). The fanout part is large on only a few cones, and the OR2x4 on 31 loads costs its path
4.4 ps less than release 1.2's widest net on the same bit, which is another path. The tree part is under
13 ps on all but five cones, in line with the worst pair's 5.3 ps of lost reconvergence credit. The wires
part is mixed, and we read the lower density (0.58 from 0.60) in it on the upsampler's products and the
position unit. The envelope unit's densest bin, held under 65% for the ECO, stands at 59.4% on release
1.5's base by the own floorplan check (63.6% is the derivative's), so the density was left as it is.

The plan took each cause where it arises: synthesis builds the operators as release 1.2's run did
(``SYNTH_LIKE`` with release 1.2's own choices, 213 of 215 operators), the placement leaves synthesis's sizes
and threshold voltages alone and the repair after it keeps each cell's Vt, the repairs aim at a setup margin
of 15 ps at the clock tree and 10 ps at global route, and a repair of slew follows each setup repair, whose
size changes of loads left a line-store write-data net at 325.6 ps against its limit of 320 ps in the first
build of the first attempt.

Register arrival
----------------

The registers' mean ``pix_clk`` arrival at SS is taken here as the mean late arrival at every register
clock pin but the SRAMs', on sign-off's SS parasitics, without the derates. It reads 226.1 ps on release
1.2 and 278.4 ps on release 1.5, and the target of 240 ps is held against this measure. Sign-off's own mean
clock arrival, from which the port budgets count and which the worst-path record quotes, reads lower on
the same layout: 271.1 ps on release 1.5 (base runs 16 and 17). Its release 1.2 figure was not taken, and
the 221.8 ps that the worst-path record compares with is release 1.0's (run 5).

Attempts
--------

========  ======================================================================================
attempt   settings on top of release 1.5's (all with synthesis following release 1.2's choices)
========  ======================================================================================
a1        synthesis's Vt kept through placement, setup margins 15 and 10 ps, slew repair after setup
          repair, every ``pix_clk`` register clock gate an ``ICGx8DC``, clusters of 48 sinks
a2        a1 without the clock gate and cluster settings: the builder's own tree
a3        a2 with ``BUFx24`` group buffers on the SRAM branch; stopped at the clock tree stage
a4        a2 with the builder's skew bound at 48% of the own check's (20.2 ps), the SRAM trunk and three
          groups on wires of twice the width and spacing (the middle group trimmed), the SRAM trunk
          aimed 60 ps ahead of the registers, and a hold margin of 5 ps at the clock tree
========  ======================================================================================

The figures are sign-off's setup and hold (``--only slack,electrical``, every item passing), the hold cells
of the routed DEF (``make respin-hold-cells``), the mean arrival above in ps, and the own clock check at SS
and FF on the extracted routed layout, in ps.

====================  ======  =====  ========================  ======  =====  ============================  ======
layout                setup   hold   hold cells (scan, SRAM,   mean    skew   SRAM lead SS / FF             SLVT
                                     other)                            SS
====================  ======  =====  ========================  ======  =====  ============================  ======
release 1.2 (run 11)  +25.3   +7.5   1,171 (953, 0, 218)       226.1   n/a    up to 67.7 / from 14.6        n/a
release 1.5 (run 16)  +12.9   +8.9   1,479 (1,161, 22, 296)    278.4   36.4   up to 77.9 / from 7.2         12.2%
a1                    +34.8   +5.3   1,519 (1,053, 211, 255)   216.9   52.9   16.3 to 45.3 / -6.6 to 20.7   11.7%
a2                    +36.1   +0.6   1,717 (1,188, 222, 307)   225.2   39.3   24.1 to 51.3 / -4.5 to 21.3   12.8%
a4                    +50.7   +9.1   1,881 (1,561, 0, 320)     257.3   34.6   57.0 to 84.1 / 15.7 to 41.4   17.7%
====================  ======  =====  ========================  ======  =====  ============================  ======

Release 1.2's and release 1.5's leads are those of their records; their hold cells are split the same way as
the attempts'. A hold cell whose chain ends at both a scan input and other logic is counted with the other
logic.

**a1.** At global route the layout's own timing read +23.3 ps, where release 1.5's read +7.9 ps. The gates
of the strongest drive took the tree one level shallower behind them, but the builder balanced their
branches by a delay model that the timer does not share: behind the larger gates the registers came up to
25 ps late, and the own check read 49.6 ps of skew at SS at global route and 52.9 ps routed, over its 42 ps.
The shallower tree also took the registers closer to the SRAMs, whose branch keeps its arrival (163.5 to
205.2 ps at SS), and the SRAM inputs took 211 hold cells. The worst hold (+5.3 ps) is on a scan link.

**a2.** With the smallest gates again the skew came back to 34.1 ps at the clock tree stage and 39.3 ps
routed, above the 31.5 ps that the tree stage is judged against. The mean is 225.2 ps and setup +36.1 ps.
The SRAMs still lead by too little at FF, and the worst hold is now at the ports: ``s_axis_tdata[20]`` into
``u_video_input.input_data[20]`` at +0.6 ps, since the input registers' clock came earlier with the tree and
the ports' budgets do not move.

**a3.** Stronger group buffers on the SRAM branch made the SRAMs later, not earlier: their larger inputs
slow the trunk, and the leads at the clock tree stage fell by 4 to 5 ps (FF from -13.9 to -18.3 ps). It was
stopped there.

**a4.** The branch's arrival (160.7 to 200.1 ps at SS, routed) did not move with wider wires, so its delay is
in its drivers, not its wires. The tighter skew bound brought the skew to 30.8 ps at the clock tree stage
and 34.6 ps routed, but the tree came out later, and with it the SRAM lead rose: FF from 15.7 ps, above
the aim of 14.6 ps, and SS up to 84.1 ps, over both the target of 72 ps and the own check's 82 ps, on the
untrimmed middle group. Setup (+50.7 ps) and hold (+9.1 ps, on a scan link from a spare flop) both met
their targets, but the registers' mean is 257.3 ps. A hold margin of 5 ps at the tree stage left the repair at global route to add
more: 1,881 hold cells in all, 1,561 on scan links.

What limits the rows
--------------------

The best attempt against each target, with the mean arrival by the measure above:

==============================  ==============  ===========  ==============================
target                          best attempt    target       what limits it
==============================  ==============  ===========  ==============================
setup at SS                     +50.7 ps (a4)   +25 ps       met by all four
hold at FF                      +9.1 ps (a4)    +8 ps        ports' hold when the tree comes
                                                             earlier (a2 +0.6 ps)
hold cells                      1,519 (a1)      1,200        scan links alone take 1,053 to
                                                             1,561
mean register arrival, SS       216.9 ps (a1)   240 ps       the skew (a1 52.9 ps over the
                                                             own 42 ps bound)
SRAM lead, SS and FF            a4: 57.0 to     at most 72   the SRAM branch arrives at 161
                                84.1 / from     / from 7.2   to 200 ps whatever the tree
                                15.7 ps                      does; both ends hold only with
                                                             the mean near 234 ps
==============================  ==============  ===========  ==============================

* Setup: met by every attempt. The synthesis and Vt fixes bring the base from +12.9 ps to above +34 ps, and
  a4's later tree to +50.7 ps. Hold of at least 8 ps was met by a4 alone.
* Mean arrival against SRAM lead: the SRAM branch arrives at 161 to 200 ps at SS in every attempt, whatever
  the register tree does, and the groups spread over 27 ps. An FF lead of 7.2 ps needs the registers' mean
  at about 235 ps or later, and an SS lead of at most 72 ps on the middle group needs it at about 232 ps or
  earlier, so both hold only with the middle group trimmed by about 10 ps and the mean within a few ps of
  234 ps. No attempt placed it there: a2 is 9 ps early and a4 23 ps late.
* Skew against mean: the builder balances the gated branches of stronger gates by a model that misses the
  timer by up to 25 ps, and a tighter bound makes the tree later.
* Hold: the scan links alone took 1,053 to 1,561 hold cells, above the target of 1,200 for all hold cells,
  and the ports' hold fell with the earlier tree.
* Power and the grade: the attempts' workload power was not measured, since only the slack and electrical
  checks ran on them. The grade was laid out under a1's settings, where its own timing read +23.3 ps setup
  and +7.4 ps hold with 1,592 hold cells, and under a4's (``make respin-grade-route RESPIN=a4``), where it
  read +26.6 ps setup and -1.6 ps hold at FF on its own extraction, with 1,280 hold cells and, at SS,
  26.1 ps of skew and SRAM leads of 40.8 to 65.4 ps against its own 40 ps and -20 to 80 ps. Release 1.5's
  grade reads +8.3 ps and +8.3 ps the same way, with 1,738 hold cells. Neither grade was timed by sign-off,
  and a4's own hold reading misses.

Not checked
-----------

The attempts' power, IR drop, DRC, equivalence and own checks other than the clock and Vt checks were not
run. The split-quadrant and chroma-bypass revisions were not made again on any attempt. The builder's
delay model behind the ``ICGx8DC`` gates was not traced further than the timer's arrivals.
