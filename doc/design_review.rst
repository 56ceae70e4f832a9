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
