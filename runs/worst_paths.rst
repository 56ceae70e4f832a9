Worst paths and the ECO's headroom
==================================

Release 1.3 is commit ``c2aa162``. Its base was judged by sign-off run 13 and its 1.25 GHz grade by grade
run 8, both on the inputs of commit ``9601b0f``, whose layouts ``c2aa162`` left as they were. The release
runs on a fresh clone (base run 14, grade run 9) rebuilt the same routed DEFs byte for byte. Each run times
both modes at SS, TT and FF on extracted wires, with the cells derated by 5% and the SRAM by 10% either way,
and with 25 ps of setup and 8 ps of hold uncertainty. The lists below come from each run's slack of every
endpoint and the excerpts from its path reports, both under ``timing/<mode>/<corner>`` of the run
(``build/signoff/millpond_shr`` and ``build/signoff/millpond_shr_1250``).

==============================  ===============  ===============
figure                          base, run 13     grade, run 8
==============================  ===============  ===============
pix_clk period                  841.7 ps         800 ps
worst setup, func SS            +12.9 ps         +13.8 ps
worst hold, FF, both modes      +8.9 ps          +8.3 ps
mean pix_clk arrival, SS        271.1 ps         242.3 ps
==============================  ===============  ===============

The mean arrival is sign-off's mean clock arrival at the registers, from which the port budgets count.

The worst setup path
--------------------

The base's worst path lies in the upsampler. It starts at ``u_upsampler.window_envelope[1][1][11]``, a
register behind the window_envelope clock gate, and ends at bit 20 of ``u_upsampler.max_high[0][1][1]``,
one of the 8 x 14 products of a weight and an envelope byte. From the run's report::

                    0.0250    0.0013    0.2968 ^ u_upsampler.window_envelope[1][1][11]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
     5    3.5330    0.0482    0.0661    0.3629 ^ u_upsampler.window_envelope[1][1][11]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
     3    1.8801    0.0172    0.0402    0.4031 v u_upsampler._17115_/Y (XNOR2x2_ASAP7_75t_SL)
    31   23.4346    0.0579    0.0548    0.4579 v u_upsampler._17118_/Y (OR2x4_ASAP7_75t_SL)
     2    2.8081    0.0335    0.0522    0.5101 v u_upsampler._25643_/Y (OR4x1_ASAP7_75t_SL)
     1    1.9354    0.0337    0.0245    0.5346 ^ u_upsampler._25645_/Y (NAND2x1_ASAP7_75t_SL)
     1    1.8164    0.0456    0.0306    0.5652 v u_upsampler._25648_/CON (FAx1_ASAP7_75t_L)
     1    1.8896    0.0735    0.0446    0.6098 ^ u_upsampler._25657_/CON (FAx1_ASAP7_75t_L)
     1    2.0748    0.0564    0.0385    0.6483 v u_upsampler._25670_/CON (FAx1_ASAP7_75t_L)
     1    0.6476    0.0520    0.0246    0.6728 ^ u_upsampler._25670_/SN (FAx1_ASAP7_75t_L)
     1    1.9851    0.0287    0.0176    0.6904 v u_upsampler._25671_/Y (INVx1_ASAP7_75t_SL)
     1    1.8604    0.0766    0.0438    0.7342 ^ u_upsampler._25672_/CON (FAx1_ASAP7_75t_L)
     1    0.6828    0.0437    0.0268    0.7611 v u_upsampler._25683_/CON (FAx1_ASAP7_75t_L)
     1    2.0122    0.0326    0.0219    0.7829 ^ u_upsampler._25693_/Y (INVx1_ASAP7_75t_SL)
     3    1.6701    0.0562    0.0294    0.8123 v u_upsampler._25697_/CON (FAx1_ASAP7_75t_L)
     2    2.2796    0.0313    0.0522    0.8645 v u_upsampler._25734_/Y (AO332x1_ASAP7_75t_SL)
     2    1.4711    0.0228    0.0400    0.9045 v u_upsampler._25785_/Y (AO331x1_ASAP7_75t_SL)
     3    1.7877    0.0201    0.0266    0.9311 v u_upsampler._25796_/Y (AO21x1_ASAP7_75t_SL)
     3    2.5846    0.0276    0.0293    0.9604 v u_upsampler._25818_/Y (AO21x1_ASAP7_75t_SL)
     2    2.1167    0.0321    0.0195    0.9799 ^ u_upsampler._25837_/Y (AOI21x1_ASAP7_75t_SL)
     2    1.9474    0.0423    0.0154    0.9953 v u_upsampler._25839_/Y (OAI22x1_ASAP7_75t_SL)
     1    0.5786    0.0123    0.0443    1.0396 ^ u_upsampler._25845_/Y (XOR2x2_ASAP7_75t_L)
                    0.0123    0.0000    1.0396 ^ u_upsampler.max_high[0][1][1][20]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                    0.0304    0.0013    1.0933 ^ u_upsampler.max_high[0][1][1][20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0250    1.0683   clock uncertainty
                              0.0133    1.0816   clock reconvergence pessimism
                             -0.0291    1.0525   library setup time
                                        0.0129   slack (MET)

The launch clock passes the gate and two buffers of its own branch. The data runs through an XNOR2 and an
OR2x4 that drives 31 loads, an OR4 and a NAND2, all SLVT, then a carry chain of six LVT full adders (seven
arcs, with two SLVT inverters) and six SLVT AND-OR and OR-AND gates, and ends in an LVT XOR2 at the RVT
capture flop.

Release 1.0's worst path (run 5, +31.2 ps) was another product bit, from ``u_upsampler.weight[0][1][1][0]``
to ``u_upsampler.min_low[0][1][1][16]``. It now has +80.2 ps. To see why the margin fell, the new worst pair
was timed on run 5's layout and on base run 12's, which judged release 1.3's netlist before the last two
rebuilds (its own pins, placement density 0.60 and the old skew bound of the tree builder). The session
reads each run's routed DEF, its SS parasitics and sign-off's Liberty copies with ``constraints/func.sdc``,
and gives the run's reported slacks to within 0.2 ps. The runs' layouts and parasitics are kept beside the
build folder (``keep/run5``, ``keep/base_run12``). Figures in ps, with the derates.

==============================  ==============  ==============  ==============  ==============
figure                          run 5, old      run 5, new      run 12, new     run 13, new
                                worst pair      worst pair      worst pair      worst pair
==============================  ==============  ==============  ==============  ==============
launch clock at ``CLK``         241.9           256.5           248.2           296.7
capture clock at ``CLK``        204.4           204.2           206.0           251.5
launch less capture             37.6            52.4            42.2            45.1
reconvergence credit            14.8            14.8            18.5            13.2
data path                       730.7           668.6           722.4           743.0
setup time                      32.2            28.7            28.3            29.0
slack                           +31.1           +81.9           +42.3           +12.7
==============================  ==============  ==============  ==============  ==============

The clock did not take the margin. The balanced tree clocks every register about 50 ps later than release
1.0's (sign-off's mean clock arrival went from 221.8 to 271.1 ps), but launch and capture moved together. The
launch, behind the clock gate, arrives 45.1 ps after its capture, where it arrived 52.4 ps after it in run 5.
The data path took the margin, and its 74.4 ps of growth came in two steps:

* 53.8 ps with the new netlist. Synthesis ran again on the RTL with the SRAM clock gates, the only RTL
  change since release 1.0, and built the products otherwise, although the upsampler's RTL and the
  synthesis script are those of release 1.0. The routed upsampler holds 2,465 full adders and 686 OA332
  where run 5's held 2,426 and 506. From the weight register the bit is reached as fast as before (698.9 ps
  in run 5, 700.6 ps in run 13), but from the envelope byte the path now passes six full adders where it
  passed three.
* 20.6 ps with the last rebuild, mostly on the OR2x4's net, which now drives its 31 loads directly
  (54.8 ps, against 41.2 ps for the OR2x2 that drove six loads in run 12). The launch and capture branches
  now part after the tree's second buffer, not its third, so the reconvergence credit fell by 5.3 ps and
  the clock cost 8.2 ps more. The bound and the density changed in the same rebuild, and their shares were
  not separated.

The spare islands came with release 1.2 and stand in runs 12 and 13 alike, and no spare is on the path.
Note that the chain's full adders are LVT although synthesis gave five of the six SLVT. The layout took
them to LVT, as it did in run 12. Swapped back to SLVT in the timing session alone, they give this endpoint
+30.0 ps and the block +15.5 ps.

The grade's worst path (+13.8 ps) is the same kind, from ``u_upsampler.window_envelope[0][0][27]``, behind
the same gate, to bit 21 of ``u_upsampler.min_high[1][0][0]``::

                    0.0192    0.0015    0.2666 ^ u_upsampler.window_envelope[0][0][27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    10    8.4170    0.0485    0.0389    0.4277 ^ u_upsampler._20177_/Y (OR2x2_ASAP7_75t_SL)
                    0.0234    0.0000    0.9671 ^ u_upsampler.min_high[1][0][0][21]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                    0.0259    0.0009    1.0223 ^ u_upsampler.min_high[1][0][0][21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                        0.0138   slack (MET)

Setup, func, SS
---------------

The ten worst setup endpoints of each layout, by unit. All are ``D`` pins of ``pix_clk`` flops.

Base, run 13:

================  ==================================  ==========================================  ==========
unit              endpoint                            startpoint                                  slack (ps)
================  ==================================  ==========================================  ==========
``u_upsampler``   ``max_high[0][1][1][20]``           ``u_upsampler.window_envelope[1][1][11]``   +12.9
``u_upsampler``   ``max_high[0][1][1][21]``           ``u_upsampler.window_envelope[1][1][11]``   +14.5
``u_upsampler``   ``weight[1][0][1][13]``             ``u_upsampler.spatial[1][0][1][1]``         +17.3
``u_upsampler``   ``max_low[1][0][0][14]``            ``u_upsampler.window_envelope[0][0][4]``    +17.5
``u_upsampler``   ``max_high[1][1][0][14]``           ``u_upsampler.window_envelope[1][0][11]``   +17.6
``u_upsampler``   ``max_low[1][1][0][14]``            ``u_upsampler.window_envelope[1][0][2]``    +18.2
``u_curves``      ``weighted_high_21[94]``            ``u_curves.fraction_20[30]``                +15.5
``u_curves``      ``weighted_high_21[112]``           ``u_curves.fraction_20[38]``                +16.7
``u_curves``      ``weighted_high_21[93]``            ``u_curves.fraction_20[30]``                +16.9
``u_position``    ``luma_weight_high_11[18]``         ``u_upsampler.weight_sum[0][9]``            +17.7
================  ==================================  ==========================================  ==========

Grade, run 8:

================  ==================================  ==========================================  ==========
unit              endpoint                            startpoint                                  slack (ps)
================  ==================================  ==========================================  ==========
``u_upsampler``   ``min_high[1][0][0][21]``           ``u_upsampler.window_envelope[0][0][27]``   +13.8
``u_upsampler``   ``weight[1][0][1][13]``             ``u_upsampler.spatial[1][0][1][3]``         +14.9
``u_upsampler``   ``min_high[1][0][1][21]``           ``u_upsampler.window_envelope[0][1][27]``   +15.1
``u_upsampler``   ``min_high[0][0][1][21]``           ``u_upsampler.window_envelope[0][1][26]``   +15.8
``u_upsampler``   ``max_low[1][1][1][21]``            ``u_upsampler.window_envelope[1][1][4]``    +18.8
``u_position``    ``luma_weight_low_11[37]``          ``u_upsampler.weight_sum[1][1]``            +17.1
``u_position``    ``ratio_low_17[18]``                ``u_position.reciprocal_16[3]``             +18.1
``u_position``    ``ratio_low_17[17]``                ``u_position.reciprocal_16[3]``             +18.2
``u_position``    ``ratio_high_17[41]``               ``u_position.reciprocal_16[27]``            +18.2
``u_gain``        ``luma_high_25[37]``                ``u_curves.gain_24[24]``                    +17.8
================  ==================================  ==========================================  ==========

In both layouts the ten lie within 6 ps, and the upsampler's products and weights hold half or more of
them. None starts or ends at a ``fakeram_256x128`` pin. The worst path that does is an address of line store
bank 2 in the base (``u_video_input.beat_index[5]`` to ``g_bank[2].u_sram.u_macro/addr_in[1]``, +194.8 ps)
and the chip enable of coarse store bank 3 in the grade (``u_pyramid.merged_write[3]`` to
``g_bank[3].u_sram.u_macro/ce_in``, +180.1 ps). Like every SRAM path these are estimates, since the SRAM
has a typical view only and is derated by 10% in its place.

Hold, FF
--------

The ten worst hold endpoints are the same in both modes, with the same slack, in either layout. All are
scan links (``QN`` to ``SI``), and the reports' worst of them are direct wires. Two in the base and three
in the grade start at spare flops, which the chains pass through.

Base, run 13:

=====================  ==================================  ===========================================  ==========
unit                   endpoint                            startpoint                                   slack (ps)
=====================  ==================================  ===========================================  ==========
``u_position``         ``sum_min_12[8]``                   ``u_upsampler.weight[1][1][0][12]``          +8.9
``u_position``         ``sum_max_11[3]``                   ``u_upsampler.sum_min[0][0]``                +10.5
``u_curves``           ``weighted_high_21[10]``            ``spare_25_pix_flop``                        +9.2
``u_curves``           ``gain_24[22]``                     ``spare_42_pix_flop``                        +10.7
``u_curves``           ``weighted_high_21[93]``            ``u_curves.fraction_20[40]``                 +10.7
``u_upsampler``        ``min_low[1][0][0][2]``             ``u_upsampler.min_low[1][0][0][1]``          +10.2
``u_upsampler``        ``weight[1][0][1][13]``             ``u_upsampler.weight[1][1][1][6]``           +10.5
``u_upsampler``        ``spatial[0][1][0][3]``             ``u_pixel_delay.data_stage[10][15]``         +10.5
``u_upsampler``        ``weight[1][0][0][6]``              ``u_upsampler.weight[1][0][0][5]``           +10.7
``u_pixel_delay``      ``data_stage[8][12]``               ``u_upsampler.weight_sum[0][1]``             +10.6
=====================  ==================================  ===========================================  ==========

Grade, run 8:

=====================  ==================================  ===========================================  ==========
unit                   endpoint                            startpoint                                   slack (ps)
=====================  ==================================  ===========================================  ==========
``u_position``         ``sum_max_12[7]``                   ``spare_46_pix_flop``                        +8.2
``u_video_input``      ``pixel_data[10]``                  ``u_pyramid.g_merged_half[1].value[14]``     +9.3
``u_pyramid``          ``g_l1_half[0].value[29]``          ``u_pyramid.g_l1_half[1].value[29]``         +9.7
``u_pyramid``          ``g_l1_half[0].value[8]``           ``u_pyramid.g_l1_half[1].value[8]``          +9.8
``u_pyramid``          ``g_l1_half[0].value[26]``          ``u_pyramid.g_l1_half[1].value[26]``         +10.2
``u_pyramid``          ``g_l1_half[0].value[24]``          ``u_pyramid.g_l1_half[1].value[24]``         +10.5
``u_upsampler``        ``window_envelope[0][1][31]``       ``u_upsampler.window_envelope[0][1][24]``    +10.3
``u_upsampler``        ``max_low_sum[0][14]``              ``spare_42_pix_flop``                        +10.8
``u_curves``           ``knot_high_20[3]``                 ``u_curves.place_19[7]``                     +10.4
``u_curves``           ``u_curve_bank.g_curve[2]``         ``spare_16_cfg_flop_1`` (cfg_clk)            +10.7
                       ``.g_knot[32].knot_working[6]``
=====================  ==================================  ===========================================  ==========

No path from a video input port is among them any more. The worst, into ``input_data[21]``, has +13.8 ps
in the base. The worst
SRAM-bound hold path, an estimate, is the write data of coarse store bank 3 in the base
(``u_pyramid.g_merged_half[1].value[16]`` to ``g_bank[3].u_sram.u_macro/wd_in[60]``, +17.3 ps) and of
coarse store bank 1 in the grade (``u_pyramid.g_merged_half[0].value[5]`` to
``g_bank[1].u_sram.u_macro/wd_in[5]``, +10.8 ps, just outside the ten). In the base's worst path, launch
and capture share eight buffers of the tree and part only at their leaves. With the derates the capture
clock arrives 23.7 ps after the launch, and the reconvergence credit takes 19.2 ps of that back::

                    0.0176    0.0011    0.1561 ^ u_upsampler.weight[1][1][0][12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
     2    2.4762    0.0186    0.0284    0.1846 v u_upsampler.weight[1][1][0][12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
                    0.0186    0.0002    0.1848 v u_position.sum_min_12[8]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                    0.0214    0.0019    0.1798 ^ u_position.sum_min_12[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0080    0.1878   clock uncertainty
                             -0.0192    0.1686   clock reconvergence pessimism
                              0.0073    0.1759   library hold time
                                        0.0089   slack (MET)

Envelope loop and restart flags
-------------------------------

``flow/loop_paths.tcl`` (the script of ``make loop-paths``) was run on each routed layout,
``build/flow/9_route.odb`` and ``build/grade_1250/flow/9_route.odb``, with the SS Liberty as the layout
stages read it, the layout's functional constraints with the tree built, and the SS parasitics of base run 13
and grade run 8. Its reports are in ``build/paths13/``.

==============================  =========  ===========  ===========  ===========
group                           endpoints  1.0, run 5   base         grade
                                           (ps)         (ps)         (ps)
==============================  =========  ===========  ===========  ===========
``u_max_loop.odd_envelope``     16         +69.8        +119.1       +68.6
``u_max_loop.even_envelope``    16         +143.8       +130.2       +64.3
``u_min_loop.odd_envelope``     16         +58.1        +111.0       +64.2
``u_min_loop.even_envelope``    16         +128.9       +106.3       +83.0
``restart`` D cone              1          +376.2       +451.5       +363.0
``first_line`` D cone           1          +491.5       +560.8       +503.7
flags into the loops            2 starts   +317.4       +274.4       +214.3
==============================  =========  ===========  ===========  ===========

The loop's own registers are not the block's worst in either layout. In the base the tightest group is now
the min loop's even envelopes (``u_min_loop.even_envelope[8]``), whose worst path starts at
``u_min_loop.odd_envelope[0]`` and climbs the compare, a chain of seven OA332. In the grade all four groups'
worst paths start at ``u_parameter_bank.decay_shadow[0]``, where release 1.0's odd envelopes began. The
session's worst setup slack is 0.2 ps (base) and 0.1 ps (grade) below sign-off's.

The flags' D cones are still short. The base's ``restart`` cone is the ``beat_stage[6] == 0`` compare, a
flop and three AND gates::

       0.0  286.2 ^ u_envelope.beat_stage[6][5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      99.8  385.9 ^ u_envelope.beat_stage[6][5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      63.3  449.3 ^ u_envelope._1020_/Y (AND4x1_ASAP7_75t_R)
      65.0  514.2 ^ u_envelope._1021_/Y (AND5x1_ASAP7_75t_R)
      84.1  598.3 ^ u_envelope._1022_/Y (AND5x1_ASAP7_75t_R)
       1.6  600.0 ^ u_envelope.restart$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
            451.5   slack (MET)

The ``first_line`` cone from ``line_stage[4]`` has two AND gates and +560.8 ps.

Envelope density
----------------

The floorplan check measures density in bins of 40 rows square (10.8 um), over the row area and without
fill, and every bin that holds an envelope cell must stay below 65%. Since release 1.3 it leaves out bins
with less than a quarter of a bin in rows. The check of commit ``c2aa162`` was run on the databases of base
run 13 and grade run 8.

==========================  ==========================  =====  =======  ===========
layout                      database                    bins   slivers  densest bin
==========================  ==========================  =====  =======  ===========
base                        placed, ``6_place.odb``     53     19       55.8%
base                        routed, ``9_route.odb``     52     20       59.4%
grade                       placed, ``6_place.odb``     56     17       58.8%
grade                       routed, ``9_route.odb``     56     18       62.6%
==========================  ==========================  =====  =======  ===========

The base's densest routed bin, at (140.4, 43.2) um, holds five envelope cells and leaves 5.6 points,
about 6.5 um2 of a bin. The grade's leaves 2.4 points. Of the base's routed slivers, twelve are thin strips
at a channel's edge or across a channel's top, and eight are strips of nine rows along the foot of the SRAM
row, which hold 289 envelope cells at up to 51.8%. The rule goes by row area alone, so those are left out
as well. Since release 1.4 the check judges such a sliver together with its neighbour of most rows
instead of leaving it out (layout flow note, section "Placement").

Headroom of the split-quadrant ECO
----------------------------------

The ECO (``flow/eco.tcl``) puts the seam decode in front of the two registered flags. For ``restart`` it
decodes beat 1920 from the ``beat_stage[6]`` registers with two AND4, an OR4, a NAND2 and a NOR3 that also
takes the split bit, and ORs the result into the flag's D. ``first_line`` gets the same for line 2160 from
``line_stage[4]``. The loop gains no gate, and only the two D cones grow. On release 1.3's base they start
from +451.5 ps (``restart``) and +560.8 ps (``first_line``). The same session on the revision's routed
layout (``build/eco/9_route.odb``) with the SS parasitics of split-quadrant run 10 gives +362.3 ps and
+514.9 ps after the ECO, the loops within 0.1 ps of the base's, and +273.8 ps from the flags into the loops.

The twelve new cells take 1.30 um2. Even all in the base's densest routed envelope bin they would raise it
by 1.1 points, to 60.5%, still under 65%.

Should a D cone come out with too little slack after a later change, the frozen RTL leaves these fixes, none
of which adds, removes or renames a register, so the equivalence proof against the patched RTL still maps
every flop:

* upsize the decode gates and the OR2, or take them to LVT or SLVT (``make check-vt`` on the release 1.3
  base gives 12.2% SLVT against a limit of 35%)
* restructure the decode into any gates of the same function, for example an AOI or OAI that merges the
  NOR3 and the OR2
* move the decode cells next to the ``beat_stage[6]`` or ``line_stage[4]`` flops, or buffer a long net
* delay the flag's clock with a delay cell on a branch of its own (useful skew). The flag's fan-out into the
  loop pays for it and has +273.8 ps. At SS without derates, on run 13's extraction, the flag clocks
  arrive 16 ps (``restart``) and 9 ps (``first_line``) before the latest ``pix_clk`` flop, and the own check
  measures 36.4 ps of skew against its 42 ps bound, so a delay of about 14 ps at most keeps the bound.
  ``make eco-check-clocks`` must confirm it. The cone's own hold loses as much, which its gates cover.

Duplicating a flag flop, computing the compare a stage earlier or adding a pipeline register are not
allowed, since each changes the registers of the frozen RTL.

Not rerun
---------

- Sign-off was not run for this record. Its figures are those that base run 13 and grade run 8 wrote. The
  release runs (base run 14, grade run 9) were not reopened, since their routed DEFs are those of runs 13
  and 8.
- The TT corner, shift-mode setup and the split-quadrant and chroma-bypass revisions' own lists were not
  made. Both revisions report the base's worst setup and hold slacks.
- The pair comparison and the SLVT swap come from a timing session outside sign-off. No layout was rebuilt,
  so the shares of the skew bound and the placement density in run 13's loss were not separated.
- Hold through the ECO's new cells was not timed here. Split-quadrant run 10's worst hold is +8.9 ps at FF
  in both modes, the base's figure.
- Figures on paths through the SRAMs rest on the SRAM's typical-only view.
