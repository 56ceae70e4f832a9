1.25 GHz speed grade
====================

The grade is the base revision's RTL laid out again with ``pix_clk`` at 800 ps (1.25 GHz) in place of
841.7 ps, with the same outline, pins, supply bumps, latency and targets otherwise. It has its own
configuration (``signoff/millpond_shr_1250.toml``), its own constraints, which set the period and read
the base's (``constraints/func_1250.sdc`` and ``constraints/flow_1250.sdc``), and its own build folder
(``build/grade_1250``). ``make grade-TARGET`` runs any target of the base on it (``grade/grade.mk``).
The base and the split-quadrant revision are not touched: the base rebuilt from the changed functional
constraints gave the same netlist, placement, tree and routed DEF, byte for byte, as before.

Starting point
--------------

The base's routed layout of sign-off run 5 (the layout of release 1.0) was timed at 800 ps on that run's
slow-corner parasitics with ``flow/endpoint_units.tcl``, before any grade run. 68 setup endpoints fail,
all in four units. The layout tool's timing reads the base 1.5 ps worse than the sign-off command
(+29.7 ps at 841.7 ps against +31.2 ps), so the sign-off command's own slack list of the same run is
given beside it: 51 endpoints within 41.7 ps.

================  =====================  ===============  ==================================
unit              endpoints below 0 ps   worst (ps)       sign-off run 5, within 41.7 ps
================  =====================  ===============  ==================================
``u_upsampler``   33                     -10.6            29
``u_position``    17                     -8.3             10
``u_curves``      13                     -12.0            9
``u_gain``        5                      -7.1             3
total             68                     -12.0            51
================  =====================  ===============  ==================================

The failing paths hold 835 distinct cells: 392 LVT, 310 SLVT and 133 RVT, among them 195 full adders
(``FAx1``) and 102 scan flops. They are the upsampler's weighted sums from the ``weight``
and ``window_envelope`` registers, the curves' weighted knots from ``fraction_20``, the position unit's
ratio after the reciprocal and the gain's products. The worst base path runs from one ``weight`` register
through a 24-load inverter and RVT full adders. No failing path touches an SRAM, a port or the envelope
loop, whose odd envelopes had +58.1 ps at 841.7 ps.

Plan
----

The count above came first. Round 1, the base's flow and settings unchanged at the new period, was then
run as the reference before the plan was written down, so the plan is stated against round 1's figures
and not ahead of them. Its pins turned out to differ from the base's, and round 2 corrected that; the
figures of the plan's items below are those of both rounds.

Synthesis
  The RTL and the synthesis script are the base's; synthesis reads the grade's constraints. Registers keep
  their names and polarity, and none is merged, duplicated or retimed: the grade's register record of
  synthesis is line for line the base's (12,179 kept, 504 removed as constant or unread), and sign-off
  counts 12,179 registers in both.

Vt plan
  LVT is unrestricted and SLVT is limited to 35%. The failing cones are already 84% LVT or SLVT, so a
  blanket move to SLVT would buy little on them and would cost leakage and hold cells everywhere else.
  The plan is to let repair swap Vt endpoint by endpoint, RVT to LVT first and LVT to SLVT only where a
  path still misses, and to hold the SLVT share far under the limit. The SRAMs take 88 to 92 mW of about
  120 mW, so leakage (2 mW at TT) can't move the total by more than a percent either way, and no leakage
  recovery pass is planned.

Sizing and buffering
  The ``weight`` and ``window_envelope`` registers drive up to 64 sinks through inverter trees. Repair
  rebuffers and sizes those trees; no register is duplicated. ``flow/register_fanout.tcl`` compares the
  trees of both layouts.

Placement
  The four units are compact clusters (middle 80% of the upsampler's cells within 87 x 37 um, of the
  position unit's within 90 x 22 um, of the curves' within 86 x 33 um). Most failing paths begin and end
  inside one unit; the rest cross from the curves into the gain and from the upsampler into the position
  unit, each pair placed side by side by the timing-driven placer. No region or extra padding is needed,
  and the envelope keeps its padding.

Useful skew
  Not planned. Round 1 met setup without it, and a clock moved later for one stage takes the same time
  from the next. The own skew bound (40 ps at 800 ps, derived in the Layout flow note) left 5.5 ps over
  round 1's ``pix_clk`` tree and 0.5 ps over its ``cfg_clk`` tree, so little could be spent anyway.

Hold
  Faster cells shorten the minimum paths, so the scan links and SRAM inputs need more hold cells. Hold
  repair keeps its margins (10 ps after the tree, 5 ps on the global routes), and the count and the
  sign-off margin are the measures.

A round beyond these was to be run only if one missed at sign-off. None did, so no third round was run.

Round 1: the base's flow at 800 ps
----------------------------------

``make grade-gds`` at commit ``b499fca`` (its inputs unchanged since the working tree where it first
ran), then grade sign-off run 1, recorded at ``60acf38``. Placement is judged at the slow corner with
scan flops, clock gates, derates and uncertainty in and ideal clocks, later stages with propagated clocks,
as in the base's records. Placed timing met 800 ps with +3.5 ps, well inside the 5% of the period that
allows routing, so the round was routed. The sign-off command passed it: setup +19.3 ps, hold +9.1 ps,
1,404 hold cells, SLVT 12.8%, 122.3 mW, and every own check passed, ``pix_clk`` skew 34.5 ps and
``cfg_clk`` skew 39.5 ps at SS.

Cause of a second round: the floorplan script runs the pin placer for every pin but ``pix_clk`` and the scan
pins, and the placer placed the video and register port pins for the grade's netlist. 163 of the 182 signal
pins stood elsewhere than in the base (45 of ``s_axis_tdata``, 40 of ``m_axis_tdata``, the 67 address and
data pins of the register port and 11 other control pins), so the grade was no drop-in for the base. The
fix: the floorplan takes every pin from a table of the base's pins (``grade/base_pins.txt``, written by
``flow/pin_table.py`` from the base's floorplan) and runs no pin placer; ``make check-grade-pins`` compares
both routed layouts' pins, and the grade's configuration has sign-off hold ports, pin shapes and outline to
the routed base (``[frozen]``). The base's floorplan came out the same as before.

Round 2: the base's pins
------------------------

.. image:: ../doc/layout_1250.png
   :width: 600

The routed grade of round 2, SRAM row along the north edge, pins as in the base.

``make grade-gds`` at commit ``3ee31e0``, then grade sign-off run 2 (recorded at ``1a1875f``). Everything
else is as in round 1. This round is the grade.

=============================  ====================  ====================  ====================
figure                         base, 841.7 ps        round 1, 800 ps       round 2, 800 ps
=============================  ====================  ====================  ====================
synthesized cells              50,785                51,290                51,290
placed setup slack (ideal)     +13.8 ps              +3.5 ps               +12.4 ps
Vt swaps by placement repair   6,924                 8,970                 5,898
Vt swaps behind the tree       7,804                 6,822                 2,796
hold cells, tree stage         406                   443                   325
hold cells, global route       659                   961                   605
global route setup / hold      +18.0 / +9.5 ps       +7.9 / +10.0 ps       +6.9 / +8.7 ps
routed, own extraction         +24.1 / +7.2 ps       +14.6 / +7.9 ps       +8.5 / +9.3 ps
=============================  ====================  ====================  ====================

Placed timing gained 9 ps over round 1, since the pins that the placer had spread along the edges now sit
where the base's data flow put them. Global routing had no overflow (8.8% of the resources) and detailed
routing ended with no violation. The sign-off figures:

=============================  ====================  ====================  ====================
figure                         base (run 5)          round 1 (run 1)       round 2 (run 2)
=============================  ====================  ====================  ====================
setup, func, SS                +31.2 ps              +19.3 ps              +14.3 ps
hold, FF, both modes           +5.6 ps               +9.1 ps               +9.0 ps
hold cells (``hold*``)         1,065                 1,404                 930
cells (no fill, tap or SRAM)   55,932                56,999                56,327
LVT / SLVT / RVT               22.5 / 10.4 / 67.1%   23.6 / 12.8 / 63.6%   23.8 / 10.5 / 65.7%
leakage, TT                    2.00 mW               2.01 mW               2.00 mW
total power, workload          115.8 mW              122.3 mW              121.9 mW
SRAM power                     87.6 mW               92.1 mW               92.0 mW
static IR drop, VSS            1.48%                 1.54%                 1.43%
utilization                    54.0%                 54.1%                 54.0%
wire length                    448,610 um            469,360 um            458,641 um
=============================  ====================  ====================  ====================

The Vt counts are the routed DEF's, without fill and tap cells; ``make grade-check-vt`` gives the same
SLVT share. Repair moved cells out of RVT (67.1% to 65.7%) into LVT and, on the failing cones, SLVT, and
the SLVT share stays under a third of its limit. Leakage is unchanged at 2.00 mW, and the total rose by
5.2%, as the clock did; the SRAMs take three quarters of it (92.0 mW, from their typical view). The IR drop
is 1.36% on VDD and 1.43% on VSS, against 3%.

Hold did not cost what the plan expected. Round 1 took 1,404 hold cells, but round 2, with the same
netlist, constraints and settings and only the pins changed, took 930, fewer than the base's 1,065, with
+9.0 ps of margin at FF. Where the difference comes from was not analysed; the count moves with the
placement at least as much as with the clock.

The register trees, from ``flow/register_fanout.tcl`` on the routed layouts (the largest figure over the
group; hold buffers count as sinks):

===================  ==========  ====================  =========================
registers            count       base                  grade (round 2)
===================  ==========  ====================  =========================
``weight``           112         64 sinks, 6 cells,    68 sinks, 8 cells,
                                 3 levels              3 levels
``window_envelope``  128         41 sinks, 5 cells,    38 sinks, 6 cells,
                                 3 levels              4 levels
===================  ==========  ====================  =========================

Repair gave the weight trees two more buffers and kept their depth; no register was duplicated, since
sign-off counts 12,179 registers in the base and in the grade.

Own checks on round 2's layout (``make grade-check-vt grade-check-clocks grade-check-route
grade-scan-sim grade-xcheck check-grade-pins``), all passing:

=========================  =================================================================
check                      result
=========================  =================================================================
SLVT share                 10.5% of 56,312 cells, limit 35%
``pix_clk``, SS            skew 39.5 ps (bound 40), insertion 245.0 ps (bound 400)
``pix_clk``, TT / FF       skew 24.0 / 20.3 ps, insertion 179.2 / 143.9 ps
``cfg_clk``, SS            skew 35.3 ps, insertion 200.7 ps
``cfg_clk``, TT / FF       skew 25.2 / 20.3 ps, insertion 147.5 / 117.2 ps
SRAM lead, SS / FF         24.0 to 52.0 ps / 1.7 to 25.6 ps ahead of the earliest flop
utilization                54.0% routed (cells 9,398 um2, SRAMs 21,067 um2)
floorplan and scan         every target met; chains 1,294 x 8 on ``pix_clk``, 913 and 914
scan shift                 all ten chains, 1,358 clocks
four-state reset run       video controls known from 4.2 ns, ``csr_ack`` from 30.0 ns
pins                       all 205 pins on the base's layer and box
=========================  =================================================================

Both modes give the same clock figures. The tree is the base's in kind, and the ``pix_clk`` skew at SS
is set by one flop of the pyramid (``middle_index[1]``, 245.0 ps, the next at 241.0 ps) against the video
input's earliest at 205.5 ps.

Worst paths of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

From the slack of every endpoint in grade sign-off run 2. Setup at func, SS: 188 endpoints lie within
30 ps, in the same four units as in the base (104 in the upsampler, 59 in the position unit, 20 in the
curves, 5 in the gain). The ten worst:

================  ===================================  ============================================  ==========
unit              endpoint                             startpoint                                    slack (ps)
================  ===================================  ============================================  ==========
``u_upsampler``   ``min_high_sum[0][21]``              ``u_upsampler.min_high[0][1][0][0]``          +14.3
``u_position``    ``luma_weight_12[23]``               ``u_position.luma_weight_low_11[7]``          +16.8
``u_upsampler``   ``max_low[1][0][1][17]``             ``u_upsampler.window_envelope[0][1][2]``      +17.0
``u_curves``      ``weighted_high_21[37]``             ``u_curves.fraction_20[10]``                  +17.5
``u_upsampler``   ``max_high[1][1][0][16]``            ``u_upsampler.weight[1][1][0][11]``           +17.7
``u_position``    ``luma_weight_12[25]``               ``u_position.luma_weight_low_11[7]``          +18.1
``u_upsampler``   ``max_low[1][0][0][20]``             ``u_upsampler.window_envelope[0][0][3]``      +18.8
``u_curves``      ``weighted_high_21[36]``             ``u_curves.fraction_20[10]``                  +18.8
``u_upsampler``   ``max_low[0][0][1][16]``             ``u_upsampler.weight[0][0][1][13]``           +19.5
``u_upsampler``   ``max_high[1][1][0][20]``            ``u_upsampler.weight[1][1][0][11]``           +19.9
================  ===================================  ============================================  ==========

None starts or ends at an SRAM, a port or the envelope loop. The envelope loop on the grade's sign-off
parasitics (``make grade-loop-paths``): odd envelopes +103.0 ps (max loop) and +97.7 ps (min loop), even
envelopes +118.4 and +59.1 ps. Hold at FF is the same in both modes; the worst are scan links (``QN`` to
``SI``), from +9.0 ps (``u_position.reciprocal_low_15[34]``) up, held by hold repair's 10 ps margin
after the tree.

What limits the grade
~~~~~~~~~~~~~~~~~~~~~

Setup is bounded by the same arithmetic cones as the base's: the upsampler's weighted sums, the position
unit's weights and reciprocal and the curves' knot weighting. With 14 ps left at 800 ps, a faster grade
would need those cones cut by a register stage, which the frozen RTL and the fixed 28-clock latency rule
out. The ``pix_clk`` skew at SS is 39.5 ps, 0.5 ps under the own bound, in round 1 it was the ``cfg_clk``
tree at 39.5 ps: the tree builder's spread of about 35 to 40 ps at SS is the same in the base (39.0 ps
against 42) and in both rounds, and it is measured, not estimated. The tree builder's level balancing
(``-balance_levels``) was tried on round 1's placement and gave the same tree, byte for byte, so it is not
used. The margin is listed as open.
