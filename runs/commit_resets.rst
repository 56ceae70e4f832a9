Commit crossing at a reset of one domain
========================================

Three faults sat in the commit handshake between ``cfg_clk`` and ``pix_clk``, each at a reset of one
domain, and the SRAM request assertions let unknown requests pass. The mend changes the RTL that every
layout is built from, so release 1.7 lays out the base, the 1.25 GHz grade and the 4K derivative again and
makes the three revisions again on them with their own scripts. Figures here come from commit ``467ae83``
(the layouts) and the runs named below.

Faults and mend
---------------

==========================================  ====================================================
fault                                       cause
==========================================  ====================================================
a commit pending across a pix reset is      the pix side's receiver of the commit request was
missed by a frame in the first cycle        cleared by the pix reset, so it read 0 for two
after the reset                             clocks while the cfg side still held the request
after a cfg reset with ``pix_clk``          the cfg reset cleared the acknowledge's receiver,
stopped, COMMIT reads 1 and every           which refilled from the stopped domain's
shadowed write is dropped                   acknowledge, and ``commit_pending`` took it as a
                                            pending commit
power-up working registers load into the    the request was cleared only by the synchronized
video before the cfg reset acts             cfg reset, 15 to 30 ns after the pin falls and
                                            never with ``cfg_clk`` stopped, while the pix side
                                            left its own reset after about 5 ns
==========================================  ====================================================

We brought ``cfg_rst_n`` into ``pix_clk`` through a reset synchronizer of its own (``u_cfg_reset_pix_sync``).
It clears the pix side's two receivers of cfg-side levels, the commit request's and the raster error
acknowledge's, which a pix reset now keeps. The cfg side marks an acknowledge that it sees high after a cfg
reset as stale and takes an acknowledge only without the mark, as the raster error path already did for its
request, and a COMMIT written under the mark waits as an order until the acknowledge reads low. The new
synchronizer gets a reset entry in the crossings and the same one-period bound from the pin as the others.
The specification (sections "Resets" and "Crossings") and the interface (sections "Commit", "Resets" and
"Requests that meet") give the exact edges.

The assertions of ``sram_256x128`` and the three stores now fail on an unknown request from the clock after
the first edge that samples the pix reset. ``make test-unknown-request`` (and ``4k-test-unknown-request``)
shows them failing on a copy with each store's read request set to x.

Tests
-----

Four tests were added to the testbench and run at the end of ``pix_reset``, ``cfg_reset`` and ``resets``
(verification note, section "Commit across a reset of one domain"). Each was run alone in the simulator on
the RTL of ``6fa6b11`` and on the mended RTL:

=========================  =====================  ================  ==========================================
test                       RTL of ``6fa6b11``     mended RTL        first failure before the mend
=========================  =====================  ================  ==========================================
``commit_pix_reset``       fails, 65 checks       passes, 643       frame 1 beat 0 leaves unchanged, COMMIT
                                                                    still reads 1
``cfg_reset_pix_stopped``  fails, 35 checks       passes, 463       COMMIT reads 1, DECAY_L1 keeps 0x1010,
                                                                    STATUS reads 0x1
``power_up_resets``        fails, 149 checks      passes, 2,352     frame 2 (``tuser`` one clock late) leaves
                                                                    processed
``power_up_cfg_stopped``   fails, 138 checks      passes, 2,026     frame 2 leaves processed
=========================  =====================  ================  ==========================================

The on-time case of both power-up tests passes on the old RTL too, because the first fault hides it there.
The twelve bench runs took 9.8 s of simulation in the sign-off command's bench. A copy that clears the raster
error acknowledge's receiver with the pix reset again still passes every test, so that half of the mend has
no test (verification note).

Layouts
-------

The three layouts were built from synthesis, each in under three minutes (base 2 min 38 s, grade 2 min 27 s,
derivative 2 min 51 s), and each revision's change in under two. Both revisions of the base start from
``base/layout.digest.gz`` and the square-division revision from ``4k_split/derivative.digest.gz``, both
written again from the new layouts, and the spare tables of the two metal-only changes were written again by
their own queries. The chroma-bypass change now takes 18 spares in eight islands, where it took 12 in five,
because the new layout's output registers of the chroma bits lie nearest five islands, where two served
before, and each island gives its own pair of select gates. The square-division change still takes
34 spares, now from islands 4, 8, 12, 15, 19, 20, 21, 24, 25 and 29.

A fresh clone of ``467ae83``, built with the default cores, gave all six routed DEFs byte for byte those of
the development builds, whose grade and derivative had run on other cores.

======================================  ==============  ==============
base figure                             release 1.6     release 1.7
======================================  ==============  ==============
setup at SS (sign-off)                  +12.9 ps        +25.4 ps
hold at FF (sign-off)                   +8.9 ps         +8.0 ps
hold cells                              1,479           1,371
mean ``pix_clk`` arrival at SS          271.1 ps        230.7 ps
cells from synthesis                    47,405          47,344
placed cells                            54,275          53,648
spare cells (islands)                   887 (54)        919 (56)
power on the workload                   68.2 mW         68.4 mW
======================================  ==============  ==============

The base's setup margin comes back to release 1.2's and the registers are clocked 40 ps earlier than in
release 1.6. Nothing in the flow changed, so this is the placement's answer to a slightly different
netlist, which the base respin record had looked for with settings. The grade reads +22.4 ps (release 1.6:
+13.8) and the derivative +12.4 ps (+25.9), with +3.5 ps of hold at FF (+6.7), on an SRAM data input.

Square-division cones
---------------------

The derivative's ``beat_stage[6]`` flops stand in two groups this time: eight beside ``restart``, and bits
4, 5, 7 and 11 about 210 um east. The spare table takes the column compare's first level nearest the mean
place of all twelve, which falls between the groups, in island 12. That adds about 100 um of wire to every
stage bit's ``QN``, which the old zero decode reads too, and ``restart``'s D falls from +277.4 to +62.6 ps on
the change's own extraction, 152.2 ps under the floor of +214.8 ps that the layout flow note sets (section
"Budgets"). ``first_line`` keeps +441.7 ps. We tried taking each gate nearest the mean of its own inputs
instead: ``restart`` read +66.1 ps and ``first_line`` fell to +60.0 ps, because the line compare's tree then
left its flops, so the table's rule stays and the miss is listed. The path meets timing at sign-off.

Sign-off
--------

On a fresh clone of ``467ae83`` every own check of ``make signoff`` passed, and the whole sign-off runs with
the release bars (record of whole sign-off runs, section "Release 1.7") gave SIGNOFF PASS for the base (run
19), the grade (run 13), the derivative (run 5) and its square-division revision (run 5). The split-quadrant
(run 15) and chroma-bypass (run 9) revisions passed every check but equivalence, which leaves bit 15 of one
and two upsampler window registers undecided at the command's fixed conflict limit. The upsampler is the
base's in both, and the own proofs of the routed revisions against their patched RTL pass, so both items
stand in ``signoff/pending`` as limits of the command. Run again without the release bars (split-quadrant
run 16, chroma-bypass run 10), both gave SIGNOFF OPEN, and the two revisions stay open.

The new synchronizer's first stage is on a ``pix_clk`` chain, and no chain ends on it. The mutant check of
the derivative now leaves two control survivors: the ``gap_count`` bit as before, and a reset value of 1 on
the commit acknowledge receiver's first stage, which the stale mark hides in the one cycle where it shows
(verification note, section "4K derivative").

Not checked
-----------

``make signoff`` did not run as one command for this release, since its steps ran one by one on the clone.
No test reaches the error acknowledge receiver's half of the mend, and the case of ``pix_clk`` stopped
across a whole cfg reset stays a limitation (interface, section "Resets"). The respin measure of the mean
register arrival (base respin record) was not taken on the new base.
