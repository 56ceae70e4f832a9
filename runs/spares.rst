Spare cells
===========

The base now carries spare cells for changes in metal alone. ``flow/spares.tcl`` runs as a stage of its
own between global placement and the scan stitch (``make place`` builds it), and the mix, the island rules
and the spare flops are those of the Layout flow note, section "Spare cells". The split-quadrant revision
and the 1.25 GHz grade are built from the new base and the same scripts, so all three were rebuilt and
signed off again at their own, unchanged limits. Figures here come from commit ``ea8249e``: base sign-off
run 10, split-quadrant run 7 and grade run 5 (whole runs, with ``--record``), and the own checks run on the
same layouts.

Insertion
---------

================================  ===============  ===============
figure                            base             1.25 GHz grade
================================  ===============  ===============
grid islands                      33               34
dense islands (port/bank/output)  3 / 2 / 3        3 / 2 / 3
coverage islands                  8                10
islands in all                    49               52
logic spares and tie cells        784              832
spare flops (pix_clk / cfg_clk)   16 / 7           16 / 7
spare area                        77.0 um2         81.2 um2
farthest register, placed         34.5 um          34.8 um
================================  ===============  ===============

The farthest register is measured by ``make check-floorplan`` (and ``grade-check-floorplan``) on the
placed layout, against the 40 um bound. The first insertion scripts missed in three ways, each shown by a
failing run before it was fixed:

- The first detailed placement stopped with 581 cells off the site grid (DPL-0006). The island's start
  had been aligned to the core edge plus 3 um, not to the row's origin.
- In the grade, coverage went looking for an island near a register that global placement had left over
  an SRAM (at x = 90.9 um, y = 151.1 um). After legalization that register sat at the top of a channel,
  76.8 um from any island, and the own check failed it. Such registers are now taken where legalization
  will put them, at the nearest point west, east or south that is clear of the keep-outs.
- The same channels were closed to islands, because every bin there holds an envelope read register. The
  channel bins are under 10% full at global placement and after routing, so islands may now go into an
  envelope bin that stays at 45% or less with the island in it. The densest envelope bin on the routed
  base is 62.5%, against 62.8% before this rule and the check's limit of 65%.

The logic spares and tie cells were ``dont_touch`` from insertion, and the tie nets as well, which also
keeps repair from buffering them. The spare flops were ``dont_touch`` from placement repair on, free for
the tree builder alone. The routed stage compared all 807 spares with ``build/flow/spares.txt`` and passed,
and so did the own check on the routed base (``make check-route``):

.. code-block:: text

   pass utilization 54.1% routed, about 54.1% once routed (cells 9452 um2, macros 21067 um2)
   pass envelope at most 62.5% dense over 84 bins
   pass 10 chains, 1296/1296/1296/1296/1296/1296/1296/1296 on pix_clk and 917/917 on cfg_clk
   pass 49 spare islands, 735 logic spares, 16+7 spare flops ungated and chained, 0 in use, every register
        within 34.5 um of an island

``make test-floorplan-check`` damages copies of the placed base and passes only when each fails with its
own message: a spare taken out (``spare spare_00_NAND2x1_0 is missing``), an input left floating
(``spare spare_00_AO22x1 has input B2 off the tie cells``) and a spare flop moved onto the parameter bank's
shadow gate (``spare flop spare_00_pix_flop is clocked through the gate u_parameter_bank.u_shadow_gate.u_icg``).

Before and after
----------------

Release 1.1 (commit ``752b299``) against the rebuilt layouts. Setup is at SS in the functional mode, hold
at FF in both modes, both from sign-off. Cells are the routed layout's without fill, taps and SRAMs, and the
utilization and SLVT share are the own checks', spares counted.

==================  ===================  ===================  ===================
figure              base                 split-quadrant       1.25 GHz grade
==================  ===================  ===================  ===================
setup               +31.2 / +25.3 ps     +31.2 / +25.3 ps     +14.3 / +14.7 ps
hold                +5.6 / +7.5 ps       +5.7 / +7.6 ps       +9.0 / +8.9 ps
hold cells          1,065 / 1,171        1,065 / 1,171        930 / 922
cells               55,932 / 56,832      55,962 / 56,863      56,327 / 57,174
utilization         54.0 / 54.1%         54.0 / 54.1%         54.0 / 54.2%
power, workload     115.8 / 115.7 mW     115.8 / 115.8 mW     121.9 / 122.1 mW
static IR, VSS      1.48 / 1.48%         1.48 / 1.48%         1.43 / 1.55%
SLVT share          10.4 / 10.3%         10.4 / 10.3%         10.5 / 10.9%
pix_clk skew, SS    39.0 / 34.6 ps       39.1 / 34.6 ps       39.5 / 36.7 ps
==================  ===================  ===================  ===================

With the spares the routed base holds 900 more cells, 807 of them spares, and 0.1 points more utilization, and
it draws no power that the workload run can see: 115.74 mW against 115.84 mW, with leakage unchanged at 2.00
mW. The 23 spare flops' clock pins, about 0.05 mW by the plan's estimate, are within the run's noise from the
new placement. Setup at SS is 6 ps lower, since the placement changed around the fixed islands. The worst path
lies in the same arithmetic as before, and the margin stays above the run-to-run spread of the release's
layouts. The ``pix_clk`` tree came out 4 ps tighter, and hold repair took 106 more cells, mostly on scan
links.

The grade kept its margin (+14.7 ps against +14.3 ps) and its hold cells. Its static IR drop rose from
1.43% to 1.55% on VSS, still at the same spot (the SRAM clock leaf of bank 1) and far under 3%. The drop
there moves with the placement of the channel's few cells, and the spare islands in the channels were
not traced as its cause.

The split-quadrant ECO ran unchanged on the new base: 31 cells added (one more than before, a copy of the
hold buffer that the new base has in front of ``control_working``'s ``D``),
0 moved, removed or resized, 90 nets rerouted, all inside its 150 and 300. Its flops joined chains 2 and 8
(after the base's CONTROL bit 0 flops), and its floorplan and scan check passes with chains of
1,296/1,297 and 918/917 (Design review, finding M3).
