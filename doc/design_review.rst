Design review
=============

The design review checked the plan against the requirements before design work began. It is a list of
findings, each a concrete case on which the plan failed, with its severity, the fix and the test or run
that the fix owes. Every finding was worked through on its case, and the fixes are part of the MILLPOND-SHR
specification and the MILLPOND-SHR interface. The last column names what covers the case: a testbench run
(``+test=NAME``), an assertion or a layout run.

First review
------------

====  ========  ====================================================  ===========================================  ====================================
id    severity  failing case                                          fix                                          covered by
====  ========  ====================================================  ===========================================  ====================================
R1    critical  Flat black with ``dh = 16``: ``V0 - dh`` wraps in 16  Every term formed outside the envelope       ``+test=extremes`` (flat 0 and 4095,
                bits to 65520 and the max envelope reads white. At    loop carries a sign and an overflow bit      dh and dv 255, beat by beat against
                ``Y = 4095``, ``W1 + 2dh`` wraps to 16.               (17 bits). The loop itself is unchanged.     the model), model self-test
R2    critical  A bright last pixel then a dark first pixel: the      The restart flag forces the loop select to   ``+test=edges``, gate simulation
                restart forced only the odd select, so pixel 0 took   ``W1`` and the even output to ``V0``. In     from random starts
                the previous line's envelope, and after reset an      the split-quadrant revision the same flag    (signoff gatesim), and in the
                unreset register. In the ECO the same path would      is also set on beat 1920, so both selects    split-quadrant revision
                carry column 3839's envelope into column 3840.        restart at column 3840 too.                  ``+test=split_columns`` (bright
                                                                                                                   columns up to 3839, dark from 3840)
R3    major     With a read-to-write offset of 16 clocks the write    Offset fixed, odd and under 32, so reads     ``sram_256x128`` assertion in every
                of word ``w`` lands on the read of word ``w + 8`` in  fall on even clocks and writes on odd        run, with 7680-pixel lines
                the same bank, on every word.                         ones. 32-clock minimum gap between lines.    (``+test=wide``) and 32-pixel lines
                                                                                                                   at 32-clock gaps (``+test=edges``)
R4    major     Short frames with a 16-clock gap and a pending        Minimum gap raised to 32 idle clocks, above  ``+test=commit`` (32-clock gaps,
                commit: the shadows load while about 20 pixels of     the path's 28. A shorter gap raises a        new curves each frame),
                the previous frame are still in the curve stages.     raster error.                                ``+test=raster`` (31-clock gap)
R5    major     A flat area or zero weights give ``Smax - Smin = 0``  ``p = Y`` where ``Smax - Smin`` is zero,     ``+test=extremes``
                and the reciprocal has no normalized input.           selected beside the reciprocal.
R6    major     A write waiting through ``cfg_rst_n`` is accepted in  The clear is the reset ANDed with its        ``+test=cfg_reset``
                the first cycle after reset and then erased by a      delayed copy, so it ends with the reset.
                clear that outlasts the reset by two cycles.          Minimum ``cfg_rst_n`` is 4 cycles.
R7    minor     A sticky raster flag on ``pix_clk`` can't be cleared  The flag lives on the cfg side and clears    ``+test=raster`` (set, clear, set)
                from the cfg side, and a one-clock event can be       on a write of one.
                missed by a two-flop synchronizer.
R8    minor     The stage budget took 80 ps for flop overhead; the    Budget 100 to 120 ps of flop overhead,       placed timing at SS (``runs/``)
                LVT ``SDFHx1`` needs 100 to 120 ps at SS.             LVT flops.
R9    minor     At FF a direct scan link has about 16 ps of margin;   Budget 3,000 to 3,500 hold cells in shift    hold repair count after the clock
                the budget counted only SRAM hold buffers.            mode, order chains to keep links short.      tree, sign-off hold in ``shift``.
                                                                                                                   Sign-off run 5: 1,065 hold cells
                                                                                                                   (``hold*``), +5.6 ps hold at FF
                                                                                                                   1.25 GHz grade run 2: 930 hold
                                                                                                                   cells, +9.0 ps hold at FF
====  ========  ====================================================  ===========================================  ====================================

Second review
-------------

====  ========  ====================================================  ==========================================  ===================================
id    severity  failing case                                          fix                                         covered by
====  ========  ====================================================  ==========================================  ===================================
S1    major     The coarse store held one envelope pair a sample.     Merged rows in coarse pairs 0 and 1, the    ``+test=tall`` and ``+test=random``
                Storing merged values let L2 override L1's own        unmerged L1 row in pair 2, each level       against the model, whose levels
                decay (L1 state 996 four rows on, not 200);           recurring on its own values.                recur separately
                storing unmerged values left no merged row for the
                upsampler.
S2    major     Raster error toggles: two events 3 clocks apart       A request level held until a synchronized   ``+test=raster`` (two 2-beat lines
                toggle 0, 1, 0 inside one cfg cycle and are lost; an  acknowledge returns, 0 meaning no event in  one clock apart; a reset of each
                odd toggle count reads as a new event after a reset   both domains; an event during a handshake   domain alone)
                of either domain alone.                               is sent after it.
S3    minor     The effect of a pix reset on the shadows was not      A pix reset clears CONTROL's shadow to      ``+test=pix_reset``
                defined, so software could not tell whether to        pass-through. Software commits again after
                commit again.                                         every pix reset.
====  ========  ====================================================  ==========================================  ===================================

Spare cells and the chroma-bypass revision
------------------------------------------

The plan for spare cells and a metal-only change was read against the project at release 1.1 (M rows), and
the specification change and the spare-cell plan as written in the Layout flow note were read again before
the RTL patch and the insertion script were written (C rows).

====  ========  ====================================================  ==========================================  ===================================
id    severity  failing case                                          fix                                         covered by
====  ========  ====================================================  ==========================================  ===================================
M1    high      A spare flop on "the nearest leaf" lands behind a     Spare flops hang only on a clock's own net  Own floorplan check, shown failing
                clock gate: 1,780 of the 1,827 ``cfg_clk`` flops sit  at insertion, so the tree puts them on      on a spare flop moved behind a gate
                behind per-register gates, so a working bit built     ungated leaves. The own check fails a       (``tests/cases/spare_gated.tcl``);
                on the DECAY_L1 gate's leaf never loads on a write    spare flop whose clock passes a gate.       the revision's bench runs of the
                of CONTROL, and a ``pix_clk`` spare on a shadow gate                                              new bit and its proof
                can't be cleared by a pix reset.
M2    high      The shadows' crossing bound and hold false path find  The revision's constraints read the base's   The revision's sign-off timing and
                ``*shadow*/D``. A spare used as the new shadow keeps  and add the used spare's ``D`` to both       crossings checks
                its spare name, so the ``cfg_clk`` to ``pix_clk``     exceptions; its crossing entries name the
                path into it is timed as synchronous.                 spares as the netlist does.
M3    medium    With 30 ``pix_clk`` spares the chains become 1,297    16 ``pix_clk`` spares (a multiple of 8)     The split-quadrant revision's
                and 1,298, and the split-quadrant ECO's flop makes    and 7 ``cfg_clk`` spares (an even total),   floorplan and scan check on the
                1,299 against 1,297, which the own check rejects.     so each domain still differs by one at      rebuilt base
                                                                      most after that ECO.
M4    medium    ``dont_touch`` spare flops stop the tree builder;     Logic spares and ties get ``dont_touch``    The base's routed spare check (the
                left free, hold repair may resize them and a routed   at insertion; spare flops get it before     routed stage and the own check)
                check of unchanged masters fails.                     the first repair, lose it only for the
                                                                      tree builder and get it right after the
                                                                      tree.
M5    medium    "Every spare input tied" fails by construction on a   The check ties only logic spares' inputs    The own spare check on the base and
                spare flop's clock, scan enable and scan input, and   and the flops' ``D``; a revision names the  on the revision
                on the revision's used spares.                        spares it uses (``SPARES_USED``).
C1    high      The same as M2, shown in timing: with the shadow      As M2.                                      As M2
                exception taken off ``control_shadow`` alone, setup
                from ``control_working`` is timed against a
                ``pix_clk`` edge 8.3 ps after a ``cfg_clk`` edge and
                fails by 196.7 ps on the routed base; with it, the
                path has 638.7 ps to spare.
C2    medium    An island centre 4 um from an SRAM packs its cells    An island is placed only where its whole    The own check's island box and
                5 um eastward, but a channel row is only 7.94 um      box is legal (one row segment each row,     keep-out tests on the inserted
                long: replayed on the base's global placement, all    clear of taps, outside the keep-out); in a  layout
                14 channel islands overran their row (one at          channel the packing is centred on the row.
                x = 327.66 um in a row ending at 330.21 um).
C3    low       The 5 um allowance for legalization is wrong (13      The bound is measured again on the          Own floorplan check on the placed
                registers move more than 5 um, up to 18.0 um), and    finished layout by the own check.           and routed layouts
                the stated 40 um had no check.
C4    low       The mix assumed an ``AO32`` working bit, but the      A third ``AND2`` in the mix; the read-back  The revision's equivalence proof
                netlist's ``control_working`` is an ``AO33`` whose    term is or-ed at the read data flop's       and bench
                hold term has three inputs, so the register-port      ``D`` pin, not inside the ``OA332``.
                island runs out of ``AND2`` cells; ``csr_rdata[2]``
                is fed by an ``OA332``.
C5    low       "31 um by 22.4 um, 12 columns, 7 rows" is ambiguous   Points at grid cell centres.                Layout flow note
                (7 x 22.4 um exceeds the core; corners give 25
                islands, centres 40).
====  ========  ====================================================  ==========================================  ===================================

SRAM clock gating
-----------------

The plan to gate the SRAMs' clocks was read against the project at release 1.2 before it was written into
the specification and the Layout flow note (P rows). The plan as written was then read once more (Q rows).

====  ========  ====================================================  ==========================================  ===================================
id    severity  failing case                                          fix                                         covered by
====  ========  ====================================================  ==========================================  ===================================
P1    high      An ``ICGx1`` at the channel foot would drive the 84   The gate takes the pin buffer's place       The own clock check's SRAM lead at
                um climb and the 25 fF pin, about 40 fF, with a 200   beside each clock pin, as an LVT            each corner on the routed base and
                ps slew against the 60 ps limit. Ahead of each pin    ``ICGx8DC`` with the drive of the old       grade (``make check-clocks``),
                buffer it adds 40 to 45 ps at SS, which the branch    ``BUFx12f``. The Layout flow note derives   shown failing with delay cells
                can't win back, and the SRAM lead falls to about -4   the new lead and the check's bound (-21 to  ahead of one gate (``make test-
                to +30 ps, with more hold cells at the line store's   82 ps).                                     sram-clock-check``), sign-off hold
                channel mouths.                                                                                   at FF, and the power record's hold
                                                                                                                  cells and congestion
P2    medium    Goals of 80 and 84 mW would pass with two macros      Goals of 74 mW for the base and both        Sign-off's power goal on all four
                left ungated, since each free-running macro costs     revisions and 78 mW for the grade.          levels, and the power record's
                about 3 mW.                                                                                       access counts against each gate's
                                                                                                                  enabled clocks
P3    medium    The chroma-bypass revision names release 1.2's        ``make chroma-spare-table`` writes the      ``make chroma-spare-check`` ahead
                spares in committed files. Islands are numbered by    table, the constraints and the crossing     of the revision's layout, shown
                place, so one more island on the rebuilt base would   entry from the rebuilt base, and the        failing on a table that names
                shift every index, and the change would stop on a     revision's layout stops where the           another spare (``make test-chroma-
                name that is no spare, or the crossing bound would    committed files and the base's spares       spare-check``), and the revision's
                land on an unused spare.                              disagree.                                   sign-off timing and crossings
P4    low       With a macro gated, ``rd_out`` holds across idle      The holders stay, on area and power         The base's mutant check under the
                clocks. A mutant that keeps a read-data holder        grounds (specification, section "Power").   locked bench; a survivor of this
                loading then changes no output, the prover can't      A survivor of this kind is listed in        kind goes into ``tb/pending`` with
                clear it since the macro is cut out, and the base's   ``tb/pending`` with its case.               its case
                bench is locked.
Q1    medium    The lower lead bound (-21 ps) was said to be as far   The bounds are stated as a guard band       Layout flow note, section "SRAM
                as a flop of a tree at its skew bound can be behind   chosen around the branch's aim, not as      clock gates", and the comment in
                the mean. Skew is a range, so a flop can be almost    timing limits, which sign-off judges on     ``flow/check_clocks.tcl``
                the whole range away: on the clock tree stage one     the paths themselves.
                flop is 20.8 ps ahead of the mean with 31.8 ps of
                skew at SS.
Q2    medium    The damaged case (four delay cells, 385 ps behind)    Two more cases, each failing only the SRAM  ``make test-sram-clock-check``:
                also fails the insertion bound, and no case reaches   rows: the gate taken onto the clock port    delay, early and ungated cases on
                the upper lead bound or a pin not driven by a gate.   (173 ps ahead) and a buffer between an      the routed base. A gate left at
                                                                      SRAM and its gate. A gate left at the       ``ICGx1`` is caught by sign-off's
                                                                      RTL's ``ICGx1`` gives a 432 ps slew, which  clock check, not by the own check
                                                                      sign-off's clock check fails (60 ps).
Q3    low       The spread took the latest late arrival against the   The spread is taken on late arrivals, as    ``make check-clocks`` on the routed
                earliest early one (43.5 ps at SS against a 30.4 ps   the leads are.                              base and grade
                range of leads), so leads inside the window could
                fail the spread bound that is said to follow from
                it.
Q4    low       The lead table did not match the clock tree stage     The table is taken again from the routed    Layout flow note, section "SRAM
                that it cited and left out 8 of the 15 SRAMs.         base, every group in it, with release       clock gates"
                                                                      1.2's routed base beside it.
Q5    low       The sizing figures disagreed with the Liberty: the    Figures from a timing session on the kit's  Layout flow note and the comment in
                chosen gate rises 2.6 ps after the ``BUFx12f`` (not   Liberty at SS, 40 ps input slew, 30 fF.     ``flow/clock_tree.tcl``
                0.4 ps), and ``ICGx1`` gives a 568 ps slew into
                40 fF (not 200 ps).
Q6    low       The specification cited a power record that did not   The power record under ``runs/`` holds the  Power record; each SRAM's gated
                exist, with 57,960 accessed clocks where the script   breakdown before and after and the counts   clock edges equal its accessed
                gives 57,940.                                         (57,940).                                   clocks on base sign-off run 13
====  ========  ====================================================  ==========================================  ===================================

4K derivative
-------------

The derivative's plan was reviewed before the specification was written (D rows). The plan as written in
the specification, the interface document and the Layout flow note was then read once more, apart from the
work that wrote it, against the RTL and the model, with an access trace of every SRAM (E rows).

====  ========  ====================================================  ==========================================  ===================================
id    severity  failing case                                          fix                                         covered by
====  ========  ====================================================  ==========================================  ===================================
D1    high      With one SRAM a coarse row, word m is read every 8    In the derivative only, the upsampler       The derivative's bench (the base's
                clocks, so its holder reloads with word m + 1 two     registers the newest sample's envelopes,    runs and ``+test=store_words`` at
                clocks after the read, while the upsampler takes a    and on a line's first group the start       3840 pixels) against the model.
                sample's envelopes four clocks after its luma         sample's, at ``group_start`` (128 gated     With the capture switched off the
                (``envelope_load[4]``), nine clocks after the read.   flops). The specification states the        3840-pixel frames fail from line 1.
                On a 3840-pixel frame, line 9, beats 8 to 11, the     holder's lifetime for every reader.
                newest tap (sample 3, word 1) gets sample 5's Cmax
                and Cmin, and on beat 0 the start entries load
                samples 2 and 3.
D2    medium    A core of 308.29 x 123.12 um leaves 37.1 um of west   Side pins on every twelfth M4 track (0.576  ``make 4k-check-floorplan`` at
                edge under the SRAM row, and 51 video inputs at the   um, 28.8 um for the inputs), outputs over   placement in CI; sign-off's port
                base's 0.864 um need 43.2 um. The floorplan check     the east edge's full height, and a          budgets on the derivative
                also held the east pins below the SRAM foot,          floorplan check that follows the level's
                although the east part is free to full height.        pin regions and spacing. The 380 ps input
                                                                      budget is timed with the pins as placed.
D3    low       "No SRAM address beyond a bank's 240 words is ever    The claim is dropped. The specification     ``+test=long_line`` with
                presented" is false: a 3872-pixel line reads and      states what a long line reaches (within     ``sram_256x128``'s assertion, the
                writes line-store addresses 240 and 241 of every      the macro's 256 words, wrapping in the      next frame against the model
                bank, the pyramid writes coarse words 240 and 241,    8-bit address) and that the next legal
                and scan shift presents any address.                  frame reads none of it.
E1    low       With ``COARSE_TAPS`` of 2 at 3840 pixels the          The RTL refuses to elaborate 2 taps with a  The elaboration check in
                upsampler takes sample 2m + 1 (word m) at clock 8m +  3840-pixel line, and the specification      ``millpond_shr``, seen to stop a
                4, after the holder has moved on to word m + 1. A     says so.                                    2-tap build at 3840 pixels
                2-tap copy of the derivative failed 15,012 checks,
                the first on line 1, beat 4.
E2    low       "No SRAM sees two accesses in a clock, and            Each store (line, coarse and coarsest)      The store assertions on every run;
                sram_256x128 asserts it" describes a check that       asserts, where it resolves a read that      make test-store-assertion and make
                can't fail: each store drops a read that meets a      meets a write of the same SRAM, that this   4k-test-store-assertion, where the
                write before the wrapper, and the derivative's        never happens on a frame without a raster   moved gap read stops on the coarse
                coarse store joins a pair's requests. A gap read      error. The assertion is not synthesized,    store's assertion
                moved onto the pyramid's last write lost its read     and every netlist is unchanged.
                with no assertion message.
E3    low       "A frame reads only words that it has written         The argument rests on the next legal        ``+test=long_line`` (the next legal
                itself" is false for the frame that holds a long      frame, which reads only its own words; the  frame against the model)
                line: a 3872-pixel line 3 after a 3840-pixel line 2   long line's frame is unspecified anyway.
                reads line-store addresses 240 and 241, which no
                line of it wrote.
E4    medium    The port budgets count from the mean clock arrival    The integration notes give the              Integration notes, section "4K
                at the registers, but only the base's and the         derivative's mean arrivals at each corner   derivative"
                grade's arrivals were given. The derivative's tree    from its sign-off run.
                is its own: its mean arrival at the clock tree stage
                (estimated wires, derates on) is 236.9 ps against
                the base's 311.7 ps.
E5    low       The Layout flow note said that a 120.96 um core       Reworded. The reason for 123.12 um, the     Layout flow note
                (aspect 2.53) would be as close to 2.5 as the chosen  deeper strip under the SRAMs, stands.
                2.44. It is closer.
E6    low       The Layout flow note called the L1 row's SRAM "row    Named as the L1 row's SRAM (SRAM 2).        Layout flow note
                2's SRAM", but merged row 2 is in SRAM 0 and SRAM 2
                holds the L1 row.
====  ========  ====================================================  ==========================================  ===================================

The same reading found the store schedule, the holder lifetimes and the first rows of a frame matching the
RTL on every run of the bench and at eight line widths. It left four questions without a failing case. The
base's growth from placement to routing was not sourced in the Layout flow note and is now cited. The drop
with the derivative's two bump rows, and the hold path from an SRAM written in the clock after a read into
its holder, are judged by sign-off on the derivative. The specification now says that the counts of SRAMs
and accesses outside its derivative section are the base's.

4K square-division revision
---------------------------

The plan for the derivative's square-division revision was reviewed against the project at release 1.4
(V rows). The plan as written in the specification, the interface document and the Layout flow note was
then read, apart from the work that wrote it and before the change script existed, against the patched RTL,
the routed derivative's netlist, the spare query and the spare table, with a trial wiring of every role on
the routed database (T rows).

====  ========  ====================================================  ==========================================  ===================================
id    severity  failing case                                          fix                                         covered by
====  ========  ====================================================  ==========================================  ===================================
V1    high      The revision's frozen start would be the DEF that     A digest of the release 1.4 derivative      The digest comparison ahead of the
                make signoff rebuilds, as the chroma-bypass           (instances with master, place and           change in make signoff (make
                configuration does. A pin table made an input of the  orientation, fill and clock tree included,  4k-split-start-check), shown
                derivative's floorplan makes the pins by hand         pins, outline) is committed, and the        failing on a copy with one filler
                instead of the pin placer, so every stage reruns; if  revision's build stops where the rebuilt    moved (make test-4k-split-start-
                the rebuilt derivative differs from release 1.4 in    derivative differs. The pin table is an     check)
                one cell, filler or via, the frozen check compares    integration view, taken by the
                the revision with the new layout and passes, and      derivative's build only if the rebuild
                signed-off metal no longer fits the made base         still matches the digest.
                layers. Any later edit of a flow script shared
                through the table of levels does the same.
V2    medium    The compares read stage bits from QN. Beat 960 needs  Counts corrected from the netlist: the      The change's before and after
                bits 6 to 9 in one polarity and eight in the other,   line seam taps the decode's AND4 of bits 6  report of both D cones at the slow
                line 1080 bits 3, 4, 5 and 10 and nine others. With   to 9. A query lists free spares by island   corner, and sign-off setup, slew
                the shadow and the OR into the old D the cones have   with distances to restart, first_line, the  and capacitance on the revision
                14 and 15 inputs, 13 and 14 two-input cells, at       stage flops and the shadow spare; islands
                least 33 logic spares, not 6 to 12 a compare. One     are chosen from it, each cone is budgeted
                island falls one reduction short of either compare,   from its measured slack (+470.6 and +507.8
                so at least three islands serve the flags, and the    ps), and two spare BUFx4f repeat the
                spare rules bound only the nearest. Release 1.0's     shadow's net.
                base's restart D cone went from +376.2 to +214.8
                ps with its new cells beside the flop, so the
                budget for hops is about 215 ps, not the period.
V3    medium    One RTL patch serves both levels only for the RTL.    The revision has its own folder and make    Unchanged results of the base
                The base's model patch holds the seams as package     fragment, naming the base's RTL patch and   revision's model, bench and corner
                constants (3840, 2160), so the derivative's model     carrying its own model and bench patches    test (and its test), and of the
                would expect no column seam and a line seam at 2160.  written against the derivative's copy. The  derivative's bench; the revision's
                The base's and the derivative's bench patches         seams are chosen in the envelope from       model self-test, bench and whole
                rewrite the same dispatch hunk, the base's split      LINE_PIXELS (a quarter in beats, 9/32 in    frame (make 4k-split-frame)
                runs use 3872-pixel lines (raster errors on the       lines), and the model derives them the
                derivative), and both patch folders apply every       same way. The whole split frame runs as a
                patch in them, so a new patch there changes a         make target beside the derivative's whole
                released revision. The base's corner test edits a     frame.
                seam constant that a seam set from the top would
                defeat. A whole 3840 x 2160 frame takes 4.8 million
                clocks.
====  ========  ====================================================  ==========================================  ===================================

====  ========  ====================================================  ==========================================  ===================================
id    severity  failing case                                          fix                                         covered by
====  ========  ====================================================  ==========================================  ===================================
T1    high      The shared read-back step stops on the derivative's   The step takes the CONTROL decode from the  The change's run on the routed
                netlist with "no CONTROL decode shared by bit 0's     working bit's load term when the chroma-    derivative (read-back wired into
                read term and its load": bit 0's read term there is   bypass path finds none, after checking      csr_rdata[1]), the bench's read-
                an AOI21 that reads control_working's QN directly,    that its cone reads only csr_addr, and      back of bit 1 with ID and STATUS,
                with no inverter and NAND2 to follow. Past that,      accepts the AO332's two-input term as the   and the revision's equivalence
                csr_rdata[1]'s next state is one AO332 whose two-     hold. Any other shape still stops the       proof
                input term is the hold (Q and the inverted access),   change. The Layout flow note says so.
                neither the AO32 nor the AND2 that the step looks
                for.
T2    medium    The sign-off configuration as first committed ran     Functional, shift and layout constraints    Sign-off timing and crossings on
                the derivative's own constraints and crossings, so    of the revision wrap the derivative's with  the revision; make test-4k-split-
                the path from the working bit's spare to the          the shadow spare's bound and hold           spare-check
                shadow's spare was timed as a synchronous path:       exception, and a crossing entry names both
                -287.0 ps at the slow corner on placement estimates,  spares, all generated from the spare table
                the case of rows M2 and C1.                           and checked against the derivative's
                                                                      spares.
T3    medium    The configuration had no [frozen] table and the       The configuration keeps base layers, clock  make 4k-split-start-check and make
                release 1.4 digest did not exist, so a revision that  tree, pins and outline against the          test-4k-split-start-check; sign-
                moved or resized a cell would have passed.            derivative, and the build compares the      off's frozen check
                                                                      rebuilt derivative with the committed
                                                                      digest before the change runs.
T4    medium    The proof's renaming of the spare flops read the      The renaming script takes the spare table   make 4k-split-equiv
                chroma-bypass table and gave unprefixed names, so     and the register prefix from the make
                the prover could not pair the revision's spare flops  fragment of each revision.
                with u_core.u_regport.split_working and
                split_shadow.
T5    low       The specification said that a frame at most 1920      Stated per seam, as in the split-quadrant   The bench's narrow frame across the
                pixels wide or 1080 lines tall sees no seam. A 1920   revision.                                   line seam, against the model
                x 2160 frame still restarts on line 1080, and a 3840
                x 1080 frame at beat 960.
T6    low       The specification said that the model derives the     The revision's model patch derives both     The revision's model self-test and
                seams from its line limit, and the Layout flow note   seams from the line limit, and the targets  make 4k-split-frame
                named make targets and files that did not exist yet.  and files are in the revision's make
                                                                      fragments.
T7    low       The Layout flow note said that the column seam's      Reworded, with the routed slack of both D   The change's before and after
                tree runs towards the flop, but it runs from island   cones after the change in the run record.   report of both D cones
                3 out to islands 6 and 2 and back to island 3 for
                its last gate.
T8    low       The interface document said metal alone where the     Reworded.                                   The documents
                specification and the Layout flow note say metal and
                vias, and the specification's mid-frame write left
                out COMMIT.
====  ========  ====================================================  ==========================================  ===================================

The same reading found right: the seams' bit sets and polarities on the 12-bit beat and 13-bit line stage
buses, the tied complex gates as two-input ANDs, the tapped ``AND4`` (bits 6 to 9 of ``line_stage[4]``), the
gate counts (13 and 11) and the islands against the table, both spare flops on ungated clock nets, the
shadow's clear and load copied from ``control_shadow``, and the quoted slacks on the sign-off parasitics. In
its trial wiring on placement estimates the shadow's path to ``restart`` had +428.0 ps and the column seam's
worst path +376.5 ps.

Base respin (release 1.6)
-------------------------

The plan to lay the base, its grade and both base revisions out again was reviewed against the project at
release 1.5, from the worst-path, power, grade, SRAM clock and square-division records, the Layout flow note,
the table of levels, the make fragments of the grade and the square-division revision and the shared
spare-change step. Nothing was built or timed for the review.

====  ========  ====================================================  ==========================================  ===================================
id    severity  failing case                                          fix                                         covered by
====  ========  ====================================================  ==========================================  ===================================
B1    high      The causes were measured on the worst pair alone.     Before the first attempt every endpoint     The cone table in the base respin's
                Its adders back at SLVT gave the pair +30.0 ps and    within 12 ps of the worst is timed on       run record (make respin-cone-timing
                the block +15.5 ps, since the curves'                 release 1.2's and release 1.5's layouts,    and respin-cone-table); sign-off
                weighted_high_21, the upsampler's weight from         each cone gets its cause and expected       setup of each attempt (+34.8 to
                spatial and the position unit's luma_weight_high_11   gain, and the density is a cause, limited   +36.1 ps)
                sat within 5 ps of the worst with no recorded cause,  by the envelope unit's 65% bin bound.
                and the density change made with the tree bound was
                named nowhere.
B2    high      The only recorded way to an earlier tree is a looser  Insertion is won back by topology at        The own clock check at the clock
                builder bound, and the 30 ps bound of the first       today's builder bound or a tighter one,     tree stage and on the routed layout
                gated build gave the grade 40.9 ps of skew against    skew is judged at the clock tree stage      of each attempt (run record); the
                its 40 ps. The grade is built with the base's level,  against about 75% of each level's bound,    attempts kept the bound or
                so the table of levels can't keep a change from it,   and the grade's own clock check is part of  tightened it (a4)
                and its acceptance listed no clock check.             acceptance.
B3    medium    Moving sign-off's mean clock arrival 31 ps earlier    Lead targets per group and corner (SS at    The own clock check's leads at SS
                at SS (271.1 to 240 ps) with the SRAM branch          most 72 ps, FF at least 7.2 ps, aim 14.6    and FF and the split hold count
                unchanged moves it about 19 ps earlier at FF,         ps), the trunk chosen again after the       (make respin-hold-cells) of each
                taking the line store's lead there below zero and     register tree changes, the middle group     attempt in the run record
                every SRAM input further into hold, while the         trimmed, and the hold cells on SRAM inputs
                middle group keeps its 77.9 ps at SS.                 and scan links counted apart.
B4    medium    The digest held only the derivative, and nothing      A digest of the square-division revision's  make 4k-split-revision-check in
                compared the square-division revision's routed        release 1.5 routed layout is committed and  make signoff, shown failing on a
                layout, whose change reads shared scripts. Teaching   compared in make signoff, and a shared      copy with a filler moved by one
                the shared read-back step a new netlist form could    step that learns a new form must keep it.   site and on one with a via moved by
                move the revision's metal while its frozen table,                                                 one track (make
                which compares it with the derivative, still passes.                                              test-4k-split-revision-check)
B5    medium    The acceptance rule took a respin with +13.0 ps and   Acceptance is joint: the base at least +20  The attempts table of the run
                every other row unchanged, gave no verdict on a       ps, every row met (a range at each end and  record against the targets (no
                range better at one end and worse at the other, and   at each corner), the grade no worse and     attempt met every row, so release
                none where the base improves while the grade gets     its clock check passing, and both           1.5's layouts stay) and make
                worse.                                                revisions signed off within their ECO       signoff with the release bars on
                                                                      limits; otherwise release 1.5's layouts     release 1.6
                                                                      stay for all four.
====  ========  ====================================================  ==========================================  ===================================
