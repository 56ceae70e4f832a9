Chroma-bypass change
====================

The chroma-bypass revision adds CONTROL bit 2 (specification, section "Chroma-bypass revision") to the
routed base in metal and vias alone. ``make chroma`` runs ``flow/chroma.tcl`` on ``build/flow/9_route.odb``
with the base sign-off run's parasitics. The script takes each gate of the change from the spares that the
base already holds, reconnects pins, removes the wires of every net whose pins changed and routes those nets
again. No cell is added, removed, moved or resized, and the fill stays. The patched RTL (``chroma/rtl.patch``)
is synthesized only as the reference for equivalence. The stage takes under a minute. Figures here come from
commit ``ea8249e`` and chroma-bypass sign-off run 1.

Spares used
-----------

``chroma/spares.txt`` names a spare for each role. ``make chroma-spare-table`` generates it from the routed
base (``flow/chroma_spares.tcl``): for each role, the nearest free spare of the right type to the logic it
joins, and for the chroma selects, the AND2 and NAND2 of the island nearest each group of output registers.
The constraints and the sign-off configuration name the same two spare flops, so the table is committed.

==============  =======================  ===========  ======  ========  ==============================================
role            spare                    type         island  distance  joins
==============  =======================  ===========  ======  ========  ==============================================
working bit     ``spare_14_cfg_flop_0``  ``SDFHx1``   14      2.3 um    write path of ``control_working``
its Q           ``spare_15_INVx2_0``     ``INVx2``    15      7.0 um    the spare flop's ``QN``
hold term       ``spare_14_AND2x2_2``    ``AND2x2``   14      2.6 um    not loading, not clearing
next state      ``spare_14_AO32x1``      ``AO32x1``   14      1.0 um    the two load terms, ``csr_wdata[2]``
shadow bit      ``spare_14_pix_flop``    ``SDFHx1``   14      0.6 um    beside ``control_shadow``
its Q           ``spare_14_INVx2_1``     ``INVx2``    14      10.8 um   the spare flop's ``QN``
next state      ``spare_15_AO32x1``      ``AO32x1``   15      8.1 um    ``control_shadow``'s load, hold and reset terms
read-back       ``spare_11_AO32x1``      ``AO32x1``   11      16.4 um   ``csr_rdata[2]``, access and CONTROL decode
select          ``spare_09_AND2x2_0``    ``AND2x2``   09      7.2 um    ``tdata[32:24]`` output gates
select, low     ``spare_09_NAND2x1_0``   ``NAND2x1``  09      6.1 um    the same
select          ``spare_08_AND2x2_0``    ``AND2x2``   08      5.7 um    ``tdata[47:33]`` output gates
select, low     ``spare_08_NAND2x1_0``   ``NAND2x1``  08      6.8 um    the same
==============  =======================  ===========  ======  ========  ==============================================

The distance is from the spare to the nearest cell that is not a spare on any of its nets
(``build/chroma/reports/spares_used.txt``). Islands 11, 14 and 15 are the register port's, 08 and 09 lie
along the output stage.

How the gates are built
-----------------------

The script finds every net it needs by query and stops if the netlist differs from what it expects:

- ``control_working``'s next state is an ``AO33x2`` behind a hold buffer: the load term ANDs two decode
  nets with ``csr_wdata[0]``, the hold term two more with ``Q``. The new bit's ``AO32`` takes the same load
  terms with ``csr_wdata[2]`` and an ``AND2`` of the two hold terms with its own ``Q``.
- ``control_shadow``'s next state is an ``AO32`` (hold, not in reset and ``Q``, or load and the working
  bit). The spare ``AO32`` takes the same nets, with the new shadow's ``Q`` and the new working bit's ``Q``
  in place of bit 0's, found by following each pin back through buffers and inverters to its flop.
- Bit 2 of a CONTROL read is 0 in the base, so the read-back ``AO32`` ANDs the access, the CONTROL decode
  and the working bit and ORs the product with the old next state at the ``D`` of ``csr_rdata[2]``. The
  access comes from the read register's hold term and the decode from bit 0's read term, and the script
  checks that the decode is also one of bit 0's load terms.
- Each output register of ``tdata[47:24]`` is fed by an ``OAI22`` that reads ENABLE in both polarities.
  Those 48 pins move to ENABLE AND NOT bypass and to its inverse, from the ``AND2`` and ``NAND2`` of the
  register's group. The bypass shadow's ``QN`` is NOT bypass, so no inverter is needed there.

Routing and timing
------------------

Thirty-one nets lost their wires and were routed again (``build/chroma/reports/chroma_nets.txt``): the new
nets, the five tie nets that lost pins, the ENABLE select nets that lost the chroma pins, and the nets that
gained a spare's input. Detailed routing took about a second and left no violation.

================================  ==================  ==================
figure                            base                revision
================================  ==================  ==================
setup, SS, flow extraction        +16.0 ps            +16.0 ps
hold, FF, flow extraction         +8.9 ps             +8.9 ps
setup, SS, sign-off               +25.3 ps            +25.3 ps
hold, FF, sign-off                +7.5 ps             +7.3 ps
================================  ==================  ==================

The worst paths through the new logic, from the change's own extraction:

.. code-block:: text

   setup  u_video_input.input_user to spare_14_pix_flop/D (shadow load)       +307.0 ps
   setup  control_shadow to u_gain.m_axis_tdata[39]/D (through spare_08_NAND2x1_0)  +420.9 ps
   max    spare_14_cfg_flop_0 to spare_14_pix_flop/D (crossing bound 841.7 ps)  +658.9 ps
   hold   spare_14_cfg_flop_1 to spare_14_cfg_flop_0/SI (scan link)          +13.5 ps
   hold   csr_wdata[2] to spare_14_cfg_flop_0/D                              +19.6 ps

No repair was needed, so no spare buffer was used.

Sign-off
--------

Chroma-bypass sign-off run 1 (``signoff run signoff/millpond_shr_chroma.toml --record``, commit
``ea8249e``) passed every check:

.. code-block:: text

   PASS  frozen       4 of 4 items passed        base_layers, clock_tree, pins, outline: 0 changes
   PASS  crossings    7 of 7 items passed        qualified/spare_14_cfg_flop_0: 1 crossings
   PASS  equiv        6 of 6 items passed
   SIGNOFF PASS millpond_shr_chroma: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================  ==================  ==================
figure                         base (run 10)       revision (run 1)
=============================  ==================  ==================
setup, func, SS                +25.3 ps            +25.3 ps
hold, FF, both modes           +7.5 ps             +7.3 ps
cells added / removed          n/a                 0 / 0
cells resized / moved          n/a                 0 / 0
nets rerouted                  n/a                 34
placed cells                   56,832              56,832
power, workload                115.74 mW           115.74 mW
static IR drop, VSS / VDD      1.48% / 1.27%       1.48% / 1.27%
latency, throughput            28, 2.000           28, 2.000
coverage, mutants              100%, 90% / 95%     100%, 90% / 95%
=============================  ==================  ==================

The command counts 34 rerouted nets where the script lists the 31 whose wires it removed. The router may
also have moved wires of neighbouring nets, which a metal-only change allows, but the three were not
traced. The own checks on the revision's layout pass: the scan
shift through every chain (``make chroma-scan-sim``), the four-state reset run on the patched RTL
(``make chroma-xcheck``), the clock check (``pix_clk`` skew 34.6 ps at SS, as the base), the Vt check
(SLVT 10.3%), the floorplan and spare check with the 12 used spares listed (``make chroma-check-route``),
and the own equivalence proof (``make chroma-equiv``, 82 s). Without the list, the same layout fails the
tie rule on the used spares (``make test-chroma-check-route``).

What failed first
-----------------

The first run stopped on its own check: ``control_working is fed by HB1xp67_ASAP7_75t_R``. The rebuilt base
has a hold buffer in front of ``control_working``'s ``D``, which the first base did not. The script now
passes over buffers and delay cells to the first logic gate, for every flop it reads. The spare bit then
takes its ``D`` straight from the ``AO32``, and its hold from ``csr_wdata[2]`` still meets by 19.6 ps.

The own equivalence proof (``make chroma-equiv``) first ended with no answer after 1,005 s: the checker
found no partner for the two spare flops under their spare names and could not relate 527 registers. The proof
copy of the netlist now gives the two flops the RTL's register names (``flow/spare_equiv_names.tcl``), and
the proof passes in 82 s. Sign-off's own equivalence pairs the registers without help.

The constraints of the base find the shadows' crossing bound and hold exception as ``*shadow*/D``. The
revision's constraints (``constraints/func_chroma.sdc`` and ``flow_chroma.sdc``) read the base's and add
both for ``spare_14_pix_flop/D`` (``constraints/chroma_spares.sdc``), and the sign-off configuration's
crossing entry names ``spare_14_cfg_flop_0`` and ``spare_14_pix_flop`` (Design review, findings M2 and C1).

On the gated base (release 1.3)
-------------------------------

The base was rebuilt with the SRAM clock gates (power record under ``runs/``), and its islands, numbered by
place, changed with it: 54 now, where there were 49. ``make chroma-spare-table`` writes the table from the
routed base and, from the table, the constraints (``constraints/chroma_spares.sdc``) and the crossing entry
(``signoff/millpond_shr_chroma_spares.toml``), all committed. On the released base the working bit is
``spare_16_cfg_flop_1`` and the shadow ``spare_16_pix_flop``, with their gates in islands 15 to 17 and the
chroma selects in islands 09 and 12. ``make chroma-spare-check`` runs ahead of the change and stops it where
the committed files differ from what the base's spares give. It failed on release 1.2's files against the
first gated base, listing the changed names, and ``make test-chroma-spare-check`` shows it failing on a
table that names another spare flop as the shadow.

The change needed one edit of its queries. Synthesis of the gated RTL builds ``csr_rdata[2]``'s next state
as one ``AO32`` whose two-input term is the hold (``Q`` and not accessing), where it had been an ``AND2``
ahead of the ``D`` gate. The script now looks for the hold term in both places.

Chroma-bypass sign-off run 3, on the first gated base, failed hold in shift mode at FF by 2.7 ps, from the
working spare flop to the shadow spare flop. The revision's shift mode read only the base's shift
constraints, which give the crossing's bound and hold exception to the base's shadows by name and not to
the spare shadow. Release 1.2 had the same gap and passed by its margin. The shift mode now reads
``constraints/shift_chroma.sdc``, the base's with the spare shadow's exceptions, as the functional mode
does.

Chroma-bypass sign-off run 4 (on the inputs of commit ``9601b0f``, with ``--record``) passed: 0 cells added, removed, moved
or resized, 31 nets rerouted, as the script lists (the 34 of release 1.2 are not seen again), 0 changes to
the frozen layers, tree, pins and outline, setup +12.9 ps at SS, hold +8.9 ps at FF and 68.23 mW on the
workload. The own checks pass on its layout, the equivalence proof in 31 s.

Picture
-------

``make chroma-picture`` (``flow/chroma_picture.tcl``) draws the revision with the used spares marked, and
each island that gives one with the rerouted nets alone. On the release 1.3 base, island 16, beside the
register port, holds the shadow's spare flop, the working bit's hold and next-state gates and the shadow's
``Q`` (the working bit's flop is in island 19):

.. image:: ../doc/chroma_island_16.png
   :width: 290
.. image:: ../doc/chroma_island_12.png
   :width: 290

Island 12, along the output stage (right), holds the ``AND2`` and ``NAND2`` that split the chroma select.
Only the rerouted nets are drawn in the islands. The whole revision, with the used spares marked:

.. image:: ../doc/layout_chroma_bypass.png
   :width: 600

On the release 1.7 base
-----------------------

On the new base the spare table takes 18 spares from eight islands. Island 19, beside the register port,
holds the working bit's spare flop, its inverter and the shadow's next state and inverter, island 18 the
shadow's spare flop and the working bit's hold and next state, and island 21 the read-back. The chroma
bits' output registers now lie nearest five islands (11, 12, 13, 16 and 17), and each of these gives its
pair of ``AND2`` and ``NAND2`` for the select, where islands 12 and 9 served on the older base. The change
reroutes 39 nets, and the equivalence proof took 34 s. Islands 19 (left) and 11 (right), with the rerouted
nets alone:

.. image:: ../doc/chroma_island_19.png
   :width: 290
.. image:: ../doc/chroma_island_11.png
   :width: 290
