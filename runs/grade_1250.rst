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
and not ahead of them.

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

A further round was to be run only if round 1 missed at sign-off. It did not, so rounds 2 and 3 were not
run.

Round 1: the base's flow at 800 ps
----------------------------------

``make grade-gds`` at commit ``b499fca`` (its inputs unchanged since the working tree where it first
ran). Placement is judged at the slow corner with scan flops, clock gates, derates and uncertainty in and
ideal clocks, later stages with propagated clocks, as in the base's records.

=============================  ====================  =====================
figure                         base, 841.7 ps        grade, 800 ps
=============================  ====================  =====================
synthesized cells              50,785                51,290
placed setup slack (ideal)     +13.8 ps              +3.5 ps
Vt swaps by placement repair   6,924                 8,970
Vt swaps behind the tree       7,804                 6,822
hold cells, tree stage         406                   443
hold cells, global route       659                   961
global route setup / hold      +18.0 / +9.5 ps       +7.9 / +10.0 ps
routed, own extraction         +24.1 / +7.2 ps       +14.6 / +7.9 ps
=============================  ====================  =====================

Placed timing met 800 ps with +3.5 ps, well inside the 5% of the period that allows routing, so the
round was routed. Global routing had no overflow and detailed routing ended with no violation.

The sign-off command passed it (grade sign-off run 1, commit ``b499fca``, recorded at ``60acf38``):

=============================  ====================  =====================
figure                         base (run 5)          grade (run 1)
=============================  ====================  =====================
setup, func, SS                +31.2 ps              +19.3 ps
hold, FF, both modes           +5.6 ps               +9.1 ps
hold cells (``hold*``)         1,065                 1,404
cells (routed, no fill)        55,932                56,999
LVT / SLVT / RVT               22.5 / 10.4 / 67.1%   23.6 / 12.8 / 63.6%
leakage, TT                    2.00 mW               2.01 mW
total power, workload          115.8 mW              122.3 mW
SRAM power                     87.6 mW               92.1 mW
static IR drop                 1.48%                 1.54%
utilization                    54.0%                 54.1%
wire length                    448,610 um            469,360 um
=============================  ====================  =====================

The Vt counts are the routed DEF's, without fill and tap cells; ``make grade-check-vt`` gives 12.8% SLVT
too. Repair moved cells out of RVT (67.1% to 63.6%) into LVT and SLVT on the failing cones, and the SLVT
share stays a third of its limit. Leakage rose by 0.6% and the total by 5.6%, a little more than the 5.2%
rise of the clock, since the wires are 5% longer.

The register trees, from ``flow/register_fanout.tcl`` on both routed layouts (the largest figure over the
group):

===================  ==========  ====================  =========================
registers            count       base                  grade
===================  ==========  ====================  =========================
``weight``           112         64 sinks, 6 cells,    68 sinks, 6 cells,
                                 3 levels              4 levels
``window_envelope``  128         41 sinks, 5 cells,    38 sinks, 4 cells,
                                 3 levels              3 levels
===================  ==========  ====================  =========================

Own checks on the layout (``make grade-check-vt grade-check-clocks grade-check-route grade-scan-sim
grade-xcheck``): SLVT 12.8% of 56,984 cells; ``pix_clk`` skew 34.5 ps at SS, 24.2 at TT and 24.6 at FF,
insertion 233.9 ps at SS, against 40 and 400; ``cfg_clk`` skew 39.5 ps at SS against 40; utilization
54.1% routed; the floorplan and scan targets; the shift through all ten chains (1,294 flops on each
``pix_clk`` chain, 913 and 914 on ``cfg_clk``); the four-state reset run. All pass.

Worst paths of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

From the slack of every endpoint in grade sign-off run 1. Setup at func, SS: 49 endpoints lie within
30 ps, in the same units as in the base (25 in the upsampler, 15 in the position unit, 9 in the curves),
and none in the gain. The ten worst:

================  ===================================  ==========================================  ==========
unit              endpoint                             startpoint                                  slack (ps)
================  ===================================  ==========================================  ==========
``u_curves``      ``weighted_low_21[38]``              ``u_curves.fraction_20[8]``                 +19.3
``u_upsampler``   ``min_high[1][0][1][17]``            ``u_upsampler.window_envelope[0][1][26]``   +20.5
``u_curves``      ``weighted_low_21[37]``              ``u_curves.fraction_20[8]``                 +20.9
``u_position``    ``error_low_13[35]``                 ``u_position.seed_12[15]``                  +21.2
``u_upsampler``   ``min_high[1][0][1][20]``            ``u_upsampler.window_envelope[0][1][26]``   +21.3
``u_curves``      ``weighted_low_21[55]``              ``u_curves.knot_low_20[32]``                +21.4
``u_position``    ``ratio_high_17[13]``                ``u_position.reciprocal_16[9]``             +21.9
``u_upsampler``   ``min_low[0][0][0][18]``             ``u_upsampler.window_envelope[0][0][17]``   +22.0
``u_curves``      ``weighted_low_21[90]``              ``u_curves.fraction_20[29]``                +22.2
``u_upsampler``   ``min_low[0][1][0][18]``             ``u_upsampler.window_envelope[1][0][19]``   +22.7
================  ===================================  ==========================================  ==========

The envelope loop on the grade's sign-off parasitics (``make grade-loop-paths``): odd envelopes +103.4 ps
(max loop) and +73.4 ps (min loop), even envelopes +88.8 and +88.4 ps. Hold at FF is the same in both
modes; the ten worst are scan links (``QN`` to ``SI``) or the cfg scan input, from +9.1 ps
(``u_pixel_delay.data_stage[25][11]``) to +10.5 ps, held by hold repair's 10 ps margin after the tree.

What limits the grade
~~~~~~~~~~~~~~~~~~~~~

Setup is bounded by the same arithmetic cones as the base's: the curves' knot weighting, the upsampler's
weighted sums and the position unit's reciprocal. With 19 ps left at 800 ps, the next step in speed would
need those cones cut by a register stage, which the frozen RTL and the fixed 28-clock latency rule out.
``cfg_clk`` skew at SS is 39.5 ps, 0.5 ps under the own bound, set by the curve bank's gated knot
registers (152 to 190 ps) against the register port's earliest flop (150 ps). The tree builder's level
balancing (``-balance_levels``) was tried on round 1's placement and gave the same tree, byte for byte, so
it is not used. ``cfg_clk`` runs at 10 ns, so the skew costs no timing; it is listed as open.
