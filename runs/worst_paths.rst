Worst paths and the ECO's headroom
==================================

Sign-off run 5 passed the base at commit ``4c22d05``, whose base inputs are those of ``dc0bea2``. It times
both modes at SS, TT and FF on extracted wires, with the cells derated by 5% and the SRAM by 10% either
way, and with 25 ps of setup and 8 ps of hold uncertainty. The lists below come from the run's slack of
every endpoint and the excerpts from its path reports, both under ``timing/<mode>/<corner>`` of the run.
The worst setup slack is +31.2 ps (func, SS) and the worst hold slack +5.6 ps (FF, both modes).

Setup, func, SS
---------------

The ten worst setup endpoints, by unit. All are ``D`` pins of ``pix_clk`` flops.

================  ==================================  ==========================================  ==========
unit              endpoint                            startpoint                                  slack (ps)
================  ==================================  ==========================================  ==========
``u_upsampler``   ``min_low[0][1][1][16]``            ``u_upsampler.weight[0][1][1][0]``          +31.2
``u_upsampler``   ``min_high[1][0][0][21]``           ``u_upsampler.window_envelope[0][0][26]``   +32.6
``u_upsampler``   ``weight_sum_8[1][12]``             ``u_upsampler.weight[1][0][1][1]``          +33.2
``u_upsampler``   ``weight_sum_8[1][13]``             ``u_upsampler.weight[1][0][1][1]``          +33.3
``u_upsampler``   ``max_low[1][0][1][20]``            ``u_upsampler.window_envelope[0][1][4]``    +33.4
``u_upsampler``   ``max_low[0][0][1][18]``            ``u_upsampler.window_envelope[0][1][3]``    +35.0
``u_curves``      ``weighted_low_21[78]``             ``u_curves.fraction_20[24]``                +33.7
``u_position``    ``ratio_low_17[22]``                ``u_position.reciprocal_16[4]``             +34.4
``u_position``    ``ratio_high_17[13]``               ``u_position.reciprocal_16[10]``            +35.2
``u_gain``        ``chroma_high_25[34]``              ``u_curves.gain_24[35]``                    +35.2
================  ==================================  ==========================================  ==========

The upsampler's weighted sums hold six of the ten, and all ten lie within 4 ps. None starts or ends at a
``fakeram_256x128`` pin. The worst path that does is the write data of the coarsest store
(``u_pyramid.coarsest_write_level3`` to ``u_pyramid.u_coarsest_store.u_sram.u_macro/wd_in[8]``) at
+196.5 ps, and like every SRAM path it is an estimate, since the SRAM has a typical view only and is
derated by 10% in its place. The worst path, from the run's report::

                      0.0377    0.0020    0.2419 ^ u_upsampler.weight[0][1][1][0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
       2    1.4501    0.0277    0.0566    0.2985 ^ u_upsampler.weight[0][1][1][0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
      24   16.8408    0.0919    0.0465    0.3638 ^ rebuffer799/Y (INVx2_ASAP7_75t_SL)
       1    1.8019    0.0820    0.0486    0.5576 ^ u_upsampler._23415_/CON (FAx1_ASAP7_75t_R)
                      0.0300    0.0000    0.9725 ^ u_upsampler.min_low[0][1][1][16]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                      0.0333    0.0027    1.0461 ^ u_upsampler.min_low[0][1][1][16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                               -0.0250    1.0211   clock uncertainty
                               -0.0322    1.0037   library setup time
                                          0.0312   slack (MET)

Hold, FF
--------

The ten worst hold endpoints are the same in both modes, with the same slack. Eight are scan links
(``QN`` to ``SI``), which hold repair took to its 10 ps margin, and two are video inputs, timed from the
registers' mean clock arrival.

====================  ==================================  ===========================================  =====  ==========
unit                  endpoint                            startpoint                                   pin    slack (ps)
====================  ==================================  ===========================================  =====  ==========
``u_video_input``     ``input_data[5]``                   port ``s_axis_tdata[5]``                     D      +5.6
``u_video_input``     ``input_data[6]``                   port ``s_axis_tdata[6]``                     D      +7.3
``u_curves``          ``u_curve_bank.g_curve[1]``         ``u_curves.place_19[35]``                    SI     +9.0
                      ``.curve_shadow[158]``
``u_pixel_delay``     ``data_stage[24][6]``               ``u_pixel_delay.data_stage[24][0]``          SI     +9.7
``u_pixel_delay``     ``data_stage[25][12]``              ``u_pixel_delay.data_stage[24][15]``         SI     +9.9
``u_position``        ``luma_weight_low_11[3]``           ``u_position.luma_weight_high_11[0]``        SI     +9.7
``u_position``        ``luma_weight_low_11[2]``           ``u_position.luma_weight_low_11[7]``         SI     +10.3
``u_upsampler``       ``min_low[0][1][1][14]``            ``u_upsampler.weight[0][0][1][1]``           SI     +9.9
``u_upsampler``       ``weight[1][1][1][1]``              ``u_upsampler.weight[1][1][1][2]``           SI     +10.4
``u_parameter_bank``  ``sim_shift_working[1]``            ``u_parameter_bank.g_decay[3]``              SI     +10.2
                                                          ``.level_working[1]`` (cfg_clk)
====================  ==================================  ===========================================  =====  ==========

None of them is bound to an SRAM. The worst SRAM-bound hold path, an estimate, is the line store's write
data (``u_envelope.u_line_store.odd_pair[27]`` to ``g_bank[7].u_sram.u_macro/wd_in[91]``) at +23.9 ps in
both modes. The worst path::

                      0.0187    0.0009    0.1241 ^ u_pixel_delay.data_stage[17][29]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       1    0.4239    0.0060    0.0003    0.1244 v s_axis_tdata[5] (in)
       1    5.6669    0.0487    0.0282    0.1526 v input4760/Y (HB1xp67_ASAP7_75t_R)
                      0.0502    0.0045    0.1570 v u_video_input.input_data[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                      0.0224    0.0017    0.1425 ^ u_video_input.input_data[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                0.0080    0.1505   clock uncertainty
                                          0.0056   slack (MET)

The input's external delay counts from the flop nearest the mean arrival (``data_stage[17][29]`` here).

Envelope loop and restart flags
-------------------------------

``make loop-paths`` runs a timing session of its own (``flow/loop_paths.tcl``) on the routed base. It reads
``build/flow/9_route.odb``, the SS Liberty as the layout stages do, ``constraints/func.sdc`` with the tree
built, and the SS parasitics of sign-off run 5 (``LOOP_SPEF`` pointed at the run's kept copy). The report is
``build/checks_signoff/loop_paths.txt``, made at commit ``c526dac``.

==============================  =========  ==========  ====================================================
group                           endpoints  slack (ps)  worst endpoint
==============================  =========  ==========  ====================================================
``u_max_loop.odd_envelope``     16         +69.8       ``u_envelope.u_max_loop.odd_envelope[14]``
``u_max_loop.even_envelope``    16         +143.8      ``u_envelope.u_max_loop.even_envelope[10]``
``u_min_loop.odd_envelope``     16         +58.1       ``u_envelope.u_min_loop.odd_envelope[14]``
``u_min_loop.even_envelope``    16         +128.9      ``u_envelope.u_min_loop.even_envelope[10]``
``restart`` D cone              1          +376.2      ``u_envelope.restart``
``first_line`` D cone           1          +491.5      ``u_envelope.first_line``
flags into the loops            2 starts   +317.4      ``u_envelope.u_min_loop.vertical_even_lowered[0]``
==============================  =========  ==========  ====================================================

The loop's own registers are not the block's worst. The odd envelopes, which hold the one-compare loop,
close at +58.1 ps, and their worst path starts at ``u_parameter_bank.decay_shadow[0]`` and climbs the
carry chain of the loop's ``E - 2dh``. The session is 1.5 ps more pessimistic than sign-off (worst setup
+29.7 ps against +31.2 ps), because sign-off reads copies of the sequential Liberty in which the clock
gates' timing arcs have no ``when`` condition.

The flags' D cones are short. The ``restart`` cone is the ``beat_stage[6] == 0`` compare, a flop and three
AND gates::

       0.0  237.8 ^ u_envelope.beat_stage[6][7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     103.5  341.3 ^ u_envelope.beat_stage[6][7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      93.5  434.9 ^ u_envelope._0830_/Y (AND4x2_ASAP7_75t_R)
      89.1  524.0 ^ u_envelope._1015_/Y (AND5x1_ASAP7_75t_R)
      84.0  607.9 ^ u_envelope._1016_/Y (AND5x1_ASAP7_75t_R)
       1.9  609.8 ^ u_envelope.restart$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
            376.2   slack (MET)

The ``first_line`` cone from ``line_stage[4]`` has two AND gates and +491.5 ps.

Envelope density
----------------

The floorplan check measures density in bins of 40 rows square (10.8 um), over the row area and without
fill, and every bin that holds an envelope cell must stay below 65%.

==========================  ==========================  =====  ===============
target                      database                    bins   densest bin
==========================  ==========================  =====  ===============
``make check-floorplan``    placed, ``6_place.odb``     82     59.1%
``make check-route``        routed, ``9_route.odb``     81     63.2%
==========================  ==========================  =====  ===============

Both ran at commit ``c526dac``. The routed figure leaves 1.8 points, about 2.1 um2 of a bin.

Headroom of the split-quadrant ECO
----------------------------------

The ECO (``flow/eco.tcl``) puts the seam decode in front of the two registered flags. For ``restart`` it
decodes beat 1920 from the ``beat_stage[6]`` registers with two AND4, an OR4, a NAND2 and a NOR3 that also
takes the split bit, and ORs the result into the flag's D. ``first_line`` gets the same for line 2160 from
``line_stage[4]``. The loop gains no gate, so the loop registers keep their +58.1 ps. Only the two D cones
grow, and they start from +376.2 ps (``restart``) and +491.5 ps (``first_line``). The old compare gains
one OR2, about 40 ps at SS (an ``OR2x2`` takes 42 ps in the loop's worst path), and the decode branch is
a flop and four gates, one more than the present compare. The paths from the flags into the loop
(+317.4 ps) don't change.

The twelve new cells take 1.30 um2. Even all in the densest envelope bin they would raise it by 1.1
points, to 64.3%, still under 65%.

Should a D cone come out with too little slack after the ECO, the frozen RTL leaves these fixes, none of which adds,
removes or renames a register, so the equivalence proof against the patched RTL still maps every flop:

* upsize the decode gates and the OR2, or take them to LVT or SLVT (``make check-vt`` at commit ``6d8109f``
  gives 10.4% SLVT against a limit of 35%)
* restructure the decode into any gates of the same function, for example an AOI or OAI that merges the
  NOR3 and the OR2
* move the decode cells next to the ``beat_stage[6]`` or ``line_stage[4]`` flops, or buffer a long net
* delay the flag's clock with a delay cell on a branch of its own (useful skew). The flag's fan-out into the
  loop pays for it and has +317.4 ps. The flag clocks arrive about 33 ps before the latest ``pix_clk`` flop,
  so a delay of up to about 30 ps keeps the own skew bound of 42 ps, and ``make eco-check-clocks`` must
  confirm it. The cone's own hold loses as much, which its gates cover.

Duplicating a flag flop, computing the compare a stage earlier or adding a pipeline register are not
allowed, since each changes the registers of the frozen RTL.

Not checked
-----------

Hold on the grown D cones was not timed here. The decode only adds delay to those cones. The ECO's own
record (Split-quadrant ECO) gives the figures after the change: ``restart`` at +214.8 ps and
``first_line`` at +366.2 ps, the loops within 1.2 ps of the figures above, and hold through every new cell
at +21.9 ps or more on the flow's extraction, with +5.7 ps as the revision's worst hold at sign-off.
