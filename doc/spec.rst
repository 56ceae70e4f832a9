MILLPOND-SHR specification
==========================

MILLPOND-SHR recovers shadow and highlight detail on the 8K path of the camera
processor. It sits between color correction and the output formatter, takes two
pixels every ``pix_clk`` cycle at 1.188 GHz and returns every pixel exactly 28
clocks later. For each pixel it estimates the local dark and bright envelope of
the luma, places the pixel between them and applies lift and compression curves
chosen by that position.

This document is the reference for the RTL, the reference model
(``model/millpond_model_pkg.sv``) and the testbench. Every formula below is exact
integer arithmetic. Ports, registers and the commit protocol are in
the MILLPOND-SHR interface document.

Data flow
---------

.. code-block:: text

   s_axis --> input register --> upsampler --> position --> curves --> gain --> m_axis
                   |                 ^
                   v                 | two latest merged coarse rows
               envelope unit --> pyramid --> coarse store (6 SRAMs)
                   ^   |                \--> coarsest store (1 SRAM)
                   |   v
               line store (8 SRAMs)

The envelope unit and the pyramid feed the pixel path only through completed
coarse rows, so their depth does not add to the latency.

Notation
--------

A frame starts at the beat with ``tuser`` set. Lines are numbered ``y`` from 0
within the frame and pixels ``x`` from 0 within the line. ``NX`` is the line
length in pixels, a multiple of 32 and at most 7680. ``Y`` is a 12-bit luma
sample and ``s = Y * 16`` its value in the 12.4 envelope format (0 to 65520).
All decays are 8-bit unsigned values in units of 1/16 code.

``max`` and ``min`` compare signed values, and every intermediate term below is
wide enough never to wrap. ``a >> n`` on a signed value is an arithmetic shift
(it rounds toward minus infinity).

Full-resolution envelopes
-------------------------

For line ``y`` and pixel ``x``, with ``P`` the previous line's envelopes from the
line store:

.. code-block:: text

   Vmax[x] = s[x]                                  if y = 0
           = max(s[x], Pmax[x] - dv)               otherwise
   Vmin[x] = s[x]                                  if y = 0
           = min(s[x], Pmin[x] + dv)               otherwise

   Emax[0] = Vmax[0]          Emax[x] = max(Vmax[x], Emax[x-1] - dh)
   Emin[0] = Vmin[0]          Emin[x] = min(Vmin[x], Emin[x-1] + dh)

``dh`` and ``dv`` are the full-resolution decays. ``Emax`` and ``Emin`` are 16
bits (``Emin <= s <= Emax`` always holds), and the line store keeps them for the
next line. A flat black line with ``dh = 255`` gives ``Emax = 0`` everywhere, not a
wrapped value near 65535.

Envelope loop
~~~~~~~~~~~~~

Two pixels arrive each clock, and two serial updates of ``E = max(V, E - dh)`` do
not fit one period, so the loop is unrolled. Outside the loop we form, for the
even pixel ``x = 2b`` and the odd pixel ``x = 2b + 1`` of beat ``b``::

   W1 = max(Vmax[2b+1], Vmax[2b] - dh)
   T  = W1 + 2dh                     (17 bits, carry kept)

The loop register holds only ``E = Emax[2b-1]``. Each clock it selects
``Emax[2b+1] = max(W1, E - 2dh)``, computed as ``(E - 2dh) > W1`` through a compare
of ``E`` with ``T`` in parallel with the subtract. The even result
``Emax[2b] = max(Vmax[2b], E - dh)`` leaves the loop and is not fed back. Because
every ``V`` is at least zero, this equals the serial form bit for bit. A
registered restart flag, set on the first beat of every line, forces the select
to ``W1`` and the even result to ``Vmax[0]``, so nothing of the previous line or
of the unreset loop register reaches the output. The minimum envelope is the
mirror image.

Split-quadrant revision
~~~~~~~~~~~~~~~~~~~~~~~

The block is delivered in revisions with the same ports, timing and
latency. The base revision is described above. The split-quadrant revision,
for 4x4K square-division output, adds CONTROL bit 1, SPLIT_QUADRANT (shadowed
and committed like ENABLE, cleared in the shadow by a pix reset). With the
frame's shadowed bit set, the full-resolution envelopes also restart at the
quadrant seams, column 3840 and line 2160::

   Vmax[x] = s[x]                                  if y = 0, or SPLIT and y = 2160
   Emax[x] = Vmax[x]                               if x = 0, or SPLIT and x = 3840

and the mirror image for ``Vmin`` and ``Emin``. So no full-resolution envelope
crosses either seam: on line 2160 the previous line's envelope from the line
store is not used, and at column 3840 (the even pixel of beat 1920) the
horizontal feedback is replaced by the incoming sample, exactly as on line 0
and at a line start. The restart flag of the envelope loop is then set on beat
0 and on beat 1920, and the vertical select takes the sample on line 0 and on
line 2160; both are decoded from the beat and line numbers one clock ahead of
the loop and registered, so the loop itself is unchanged. The coarse levels run
the same recurrences as in the base revision, on whatever full-resolution
envelopes they receive. With the bit clear every output is bit- and
clock-identical to the base revision. The shadowed bit holds still while a
frame's beats pass, since the 32-clock gap before a frame start is longer than
the 28-clock pixel path. The column seam has no effect in a frame at most 3840
pixels wide, nor the line seam in a frame at most 2160 lines tall.

Every term formed outside the loop is one bit wider than its 16-bit operands,
a sign bit where it can fall below zero (``V0 - dh``) and a carry where it can
pass 65535 (``T``). No term needs both, so 17 bits serve.

Line store
~~~~~~~~~~

Eight single-port SRAMs of 256 words by 128 bits hold the previous line's
envelopes, four pixels to a word:

=========  ===============================================
bits       content
=========  ===============================================
[15:0]     ``Emax[4w]``
[31:16]    ``Emin[4w]``
[63:32]    ``Emax[4w+1]``, ``Emin[4w+1]`` as above
[95:64]    pixel ``4w+2``
[127:96]   pixel ``4w+3``
=========  ===============================================

Word ``w`` lives in bank ``w mod 8`` at address ``w div 8`` (at most 1920 words,
240 a bank). It is read in the clock its first beat (beat ``2w``) leaves the input
register and written back a fixed odd number of clocks later, under 32. Reads
therefore fall on even beats of the line and writes on odd ones, and bank
``w mod 8`` sees word ``w`` again only 16 clocks later, so no bank is asked twice in
one clock. The 32 idle clocks between lines keep one line's last write ahead of
the next line's first read. Line 0 of a frame never reads the store.

Coarse pyramid
--------------

Level 1 (L1) takes the full-resolution envelopes at every eighth pixel of every
eighth line: sample ``(i, j)`` is pixel ``x = 8i`` of line ``y = 8j``. There are
``NC = NX / 8`` samples a row. Each level runs the same recurrence with its own
decays ``dh_n``, ``dv_n``::

   Vmax = in_max                             in the first row of the frame
        = max(in_max, Amax[i, j-1] - dv_n)   otherwise
   Amax[0, j] = Vmax[0]
   Amax[i, j] = max(Vmax[i], Amax[i-1, j] - dh_n)

and the mirror image for ``Amin`` with ``+``. The inputs are:

=======  ====================================  ===========================
level    input at sample (i, j)                samples a row, rows
=======  ====================================  ===========================
L1       ``Emax``, ``Emin`` at (8i, 8j)        ``NC`` (960), 540
L2       ``A1`` at L1 sample (4k, 4l)          ``NC / 4`` (240), 135
L3       ``A2`` at L2 sample (4m, 4n)          ``ceil(NC / 16)`` (60), 34
=======  ====================================  ===========================

The figures in parentheses are for 7680 x 4320. L2 row ``l`` is formed on L1 row
``4l`` and L3 row ``n`` on L2 row ``4n`` (line ``128n``). Each level recurs on its
own unmerged values, so its decays act on their own.

Merge
~~~~~

The merged coarse row ``j`` combines each L1 sample with the latest L2 and L3
samples above it::

   Cmax[i, j] = max(A1max[i, j], A2max[i >> 2, j >> 2], A3max[i >> 4, j >> 4])
   Cmin[i, j] = min(A1min[i, j], A2min[i >> 2, j >> 2], A3min[i >> 4, j >> 4])
   Cy[i, j]   = Y at pixel 8i of line 8j

A merged sample is 44 bits: ``Cmax`` in [15:0], ``Cmin`` in [31:16] and ``Cy`` in
[43:32]. Unmerged samples of every level hold the maximum in [15:0] and the
minimum in [31:16].

Coarse store
~~~~~~~~~~~~

The six coarse SRAMs form three pairs, each pair with even words in its first
SRAM and odd words in its second. Pairs 0 and 1 hold the two latest merged rows,
row ``j`` in pair ``j mod 2``, two samples to a word (sample ``2m`` in bits [43:0],
sample ``2m+1`` in bits [87:44], word ``m``, 240 words a SRAM at most). Pair 2
holds the unmerged L1 row, ``A1max`` and ``A1min`` of samples ``2m`` and ``2m+1`` in
bits [63:0] of word ``m``, and is updated in place.

Merged row ``j`` overwrites row ``j - 2`` during line ``8j``, while the upsampler
still reads row ``j - 2`` on that line. The upsampler reads each word into
registers at least 8 clocks before the pyramid writes the same word of the new
row, so it never sees the new row early.

Coarsest store
~~~~~~~~~~~~~~

One SRAM holds the unmerged L2 row at words 0 to 119 (samples ``2k`` and
``2k+1``, 32 bits each, in bits [63:0]) and the unmerged L3 row at words 128 to
157 in the same layout. Both are updated in place on the rows that form them.

Store schedule
~~~~~~~~~~~~~~

An L1 sample arrives every four clocks on line ``8j``. Per word of two samples
(8 clocks) pair 2 takes one read and one write, the pair of row ``j`` one write,
and each of pairs 0 and 1 one upsampler read, which goes to the SRAM of that
word's parity. Each access has a fixed beat phase, and the RTL's schedule gives
every SRAM at most one access in a clock. The coarsest SRAM is accessed at most
four times per 32 clocks. Every access of a line ends within 31 clocks after its
last beat, before the next line can start.

Each store asserts this schedule where it resolves its requests. The line store,
the coarse store and the coarsest store drop a read that meets a write of the same
SRAM in one clock, and at that point each raises an assertion error that names the
store, the SRAM and the line. The check is made in every frame that has had no
raster error, because an illegal raster can make the accesses meet and the
content is then unspecified until the next frame start. The read is dropped before
the wrapper, so ``sram_256x128``'s own assertion of one request a clock can't see
such a collision. None of these assertions is synthesized.

Every SRAM sits in the wrapper ``sram_256x128``, which takes a read request and
a write request, each with its address, and gives the read data. The macro's
clock passes a clock gate (``u_macro_gate``) that is enabled in exactly the
clocks whose edge carries a read or a write, and the macro's ``ce_in`` is the
same signal. The read data leave the macro after the edge of the read and are
loaded into the wrapper's holder at the next edge, through a second gate
(``u_holder_gate``) enabled by the registered read request. The holder keeps
them until the next read, so the stores see them one clock after the read, as
before the gates, and for as long as they need them (section "Power").

Upsampler
---------

Output pixel ``(x, y)`` interpolates the merged rows ``c - 1`` and ``c`` with
``c = (y - 1) >> 3``, the two latest rows completed before line ``y`` began. Row
``c`` is completed during line ``8c``. The first rows of a frame are handled so
that no SRAM word of an earlier frame is used:

=============  ===================================================
line           rows used
=============  ===================================================
0              none: the sums are zero, so ``p = Y`` (see below)
1 to 8         row 0 in both places (row -1 does not exist)
9 and later    rows ``c - 1`` (upper) and ``c`` (lower)
=============  ===================================================

The taps are ``COARSE_TAPS`` samples, the same columns in both rows. With
``i0 = x >> 3`` and ``fx = x & 7``, and every column clamped to ``0 .. NC-1``:

=================  ==========================  =======================================
``COARSE_TAPS``    columns                     horizontal weights ``wx``
=================  ==========================  =======================================
2                  ``i0``                      8
4 (planned)        ``i0``, ``i0+1``            ``8 - fx``, ``fx``
6                  ``i0-1``, ``i0``, ``i0+1``  ``(8 - fx) >> 1``, 4, ``(fx + 1) >> 1``
=================  ==========================  =======================================

With ``t = (y - 1) & 7``, the vertical weights are ``8 - t`` for row ``c - 1`` and
``t`` for row ``c``. For each tap, with ``C`` its merged sample::

   ws = wx * wy                                (0 to 64, the spatial weights sum to 64)
   d  = |Y - Cy|
   k  = min(15, d >> sim_shift)
   w  = ws * sim_table[k]                      (0 to 16320)

   W    = sum of w                             (14 bits)
   Smax = sum of w * Cmax                      (30 bits)
   Smin = sum of w * Cmin                      (30 bits)

Position
--------

With ``D = Smax - Smin`` (never negative) and ``N = 16 * Y * W - Smin``::

   if D = 0:        p = Y             (flat area, zero weights, or line 0)
   else if N <= 0:  p = 0
   else if N >= D:  p = 4095
   else:            p = min(4095, (n16 * r1) >> 19)

``p`` is the pixel's place between the envelopes, 12 bits, 4096 meaning 1. The
reciprocal of ``D`` comes from a table and one Newton step:

.. code-block:: text

   lz  = leading zeros of D in 30 bits (0 to 29)
   Dn  = D << lz                              (bit 29 set)
   r0  = floor(2^19 / (129 + 2 * Dn[28:23]))  (table of 64, 2056 to 4064)
   e   = Dn[29:14] * r0                       (28 bits)
   t16 = (2^28 - e) >> 12                     (16 bits)
   r1  = (r0 * t16) >> 11                     (17 bits)
   n16 = (N << lz) >> 14                      (16 bits, N < D here)

``r1`` is ``2^45 / Dn`` to about 14 bits. Where ``D`` is zero the reciprocal is
never used, so it never sees zero.

Curves and gain
---------------

Four curves of 33 knots, each knot a 12-bit gain with 1024 as unity, give the
gains: luma lift ``LY``, luma compression ``CY``, chroma lift ``LC`` and chroma
compression ``CC``. A curve is read at position ``p`` by linear interpolation::

   k = p >> 7,   f = p & 127
   curve(p) = K[k] + (((K[k+1] - K[k]) * f) >> 7)

Each pixel's luma uses its own ``p``. The chroma pair of a beat uses
``pc = (p_even + p_odd) >> 1``. Then::

   gY = (LY(p) * CY(p)) >> 10                     (14 bits)
   Yout = min(4095, (Y * gY) >> 10)
   gC = (LC(pc) * CC(pc)) >> 10
   Cout = min(4095, max(0, 2048 + (((C - 2048) * gC) >> 10)))   for C = Cb, Cr

With CONTROL.ENABLE clear, ``tdata`` leaves unchanged at the same latency.

Chroma-bypass revision
~~~~~~~~~~~~~~~~~~~~~~

A third revision of the block, the chroma-bypass revision, adds CONTROL bit 2,
CHROMA_BYPASS, for sources whose chroma is already graded. It is made from the
base revision by a change in metal and vias alone (Layout flow note, section
"Spare cells"), and has the base's ports, timing and 28-clock latency. The bit
is shadowed like ENABLE: its working copy is written with CONTROL, read back in
bit 2, and loaded into its shadow by the same commit, in the same clock as
ENABLE's. With both ENABLE and CHROMA_BYPASS set in the shadow, every beat
leaves as::

   tdata[23:0]  = Yout of both pixels, as above
   tdata[47:24] = Cb and Cr exactly as they entered, 28 clocks earlier

With ENABLE clear the whole beat passes unchanged, whatever CHROMA_BYPASS holds;
with ENABLE set and CHROMA_BYPASS clear the beat is processed as in the base
revision. A pix reset clears CHROMA_BYPASS in the shadow together with ENABLE, a
cfg reset clears its working copy with the other working registers, and a write
to CONTROL while a commit is pending changes neither bit and sets
STATUS.WRITE_WHILE_PENDING. The shadow holds still while a frame's beats pass,
since the 32-clock gap before a frame start is longer than the 28-clock pixel
path, so a commit that changes the bit takes effect from the first beat of a
frame and never inside one. In the base revision, the split-quadrant revision
and the 1.25 GHz grade, bit 2 reads 0 and ignores writes.

Latency
-------

A beat sampled on ``s_axis`` at clock edge ``n`` is driven on ``m_axis`` after edge
``n + 28``, with its ``tuser`` and ``tlast``. The latency is the same for every
beat, in every mode of CONTROL and across raster errors, in every revision.

===============================================  ======
pixel path stage group                           clocks
===============================================  ======
input register, west to east transit             2
upsampler                                        8
position (product, reciprocal, Newton, product)  8
curves (index, knot select, interpolation)       6
gain on Y, Cb, Cr, clamp, output register        4
total                                            28
===============================================  ======

Raster rules
------------

The block takes its geometry from ``tuser`` and ``tlast``. A legal raster obeys:

- every line is a multiple of 32 pixels (16 beats) and at most 7680 pixels,
- every line of a frame has the length of the frame's first line,
- a frame has at most 8192 lines,
- beats of a line arrive on consecutive clocks,
- at least 32 idle clocks separate the last beat of a line from the first beat
  of the next, across a frame boundary too,
- ``tuser`` is set only on the first beat of a line.

A beat, or an idle clock inside a line, that breaks a rule raises one raster
error event for its line (at most one a line), which sets STATUS.RASTER_ERROR.
Beats still leave with the fixed latency, but every beat that leaves after the
breaking beat has been sampled, beats of earlier lines still in the pipeline
included, has unspecified content until the next ``tuser``. The line count is
not checked: lines are numbered modulo 8192, so line 8192 of a longer frame is
processed as a line 0 and raises no event.

After a pix reset the block drops beats until the first ``tuser``. Beats before
the reset and beats dropped after it count for no raster rule, so a ``tuser`` in
the first cycle after the reset starts a legal frame, and dropped beats raise no
raster error.

Registers and shadows
---------------------

Software writes working registers on ``cfg_clk`` and then sets COMMIT. The
request crosses to ``pix_clk`` through a two-flop synchronizer, and at the first
frame start that sees it every shadow register loads in the same clock (the
clock in which the ``tuser`` beat leaves the input register). An acknowledge
returns through a second synchronizer and clears the request. The whole frame,
from its first beat to its last, uses one set of shadows. The 32-clock gap keeps
the previous frame's last beats clear of the load, because the pixel path is 28
clocks deep.

Each unit holds its own working and shadow banks. The ``cfg_clk`` bus is
broadcast to them, and the curve bits never cross the die.

Resets
------

Both resets are asserted asynchronously at the pins and enter their domain
through a two-flop reset synchronizer, which gives a synchronous reset inside.
``cfg_rst_n`` also enters ``pix_clk`` through a synchronizer of its own
(``u_cfg_reset_pix_sync``), which clears the pix side's receivers of the commit
request and the raster error acknowledge. With ``scan_mode`` set every
synchronized reset is held inactive. Datapath registers carry no reset. Edges
are counted as in the interface document (section "Resets").

==============  ========================  ================================================
reset           minimum length            what a reset of this domain alone does
==============  ========================  ================================================
``pix_rst_n``   4 ``pix_clk`` cycles      Clears the valid pipeline, so no beat in flight
                                          leaves. Drops input beats until the first
                                          ``tuser``. Clears CONTROL's shadow to pass-through
                                          (software must commit again), the commit
                                          acknowledge and the raster error request.
                                          Working registers, a pending commit and the pix
                                          side's receivers of the commit request and the
                                          raster error acknowledge stay.
``cfg_rst_n``   4 ``cfg_clk`` cycles      Clears the commit request. The pix side's
                                          receiver is cleared on the third ``pix_clk``
                                          edge after the pin falls, whether or not
                                          ``cfg_clk`` runs, so a frame whose ``tuser`` is
                                          sampled on that edge or later loads nothing, and
                                          the pix side sees no request again until a
                                          COMMIT after the reset. The cfg side's request
                                          flop is cleared on the third ``cfg_clk`` edge.
                                          Clears the working registers from the reset's
                                          third cycle on (the clear ends with the reset),
                                          the sticky STATUS flags and the receivers of
                                          both crossings in both domains. No ``csr_ack``
                                          is given while it lasts. Shadows and video are
                                          untouched.
==============  ========================  ================================================

The minimum lengths cover the two-flop synchronizer in each domain and the
working-register clear. The 4 cycles of ``cfg_rst_n`` must be cycles of a
running ``cfg_clk``, because the cfg side's request flop is cleared only on a
``cfg_clk`` edge, and the pix side follows that flop again from the third
``pix_clk`` edge after the pin rises. Neither side waits on the other without
bound, so a reset or a stopped clock in one domain never hangs the other.

Crossings
---------

===========================================  =============================================
crossing                                     scheme
===========================================  =============================================
``pix_rst_n``, ``cfg_rst_n``                 reset synchronizer in each domain
``cfg_rst_n`` to ``pix_clk``                 reset synchronizer, clears the pix side's
                                             receivers
commit request, cfg to pix                   two-flop synchronizer (``sync_2ff``)
working registers to shadows                 qualified by the synchronized request
commit acknowledge, pix to cfg               two-flop synchronizer, marked stale after a
                                             cfg reset
raster error, pix to cfg                     request level held until a synchronized
                                             acknowledge returns (four-phase)
===========================================  =============================================

A raster error event on ``pix_clk`` raises a request level that stays until the
synchronized acknowledge returns, then drops, and the cfg side drops its
acknowledge in turn. An event that arrives while a handshake is under way is
remembered and sent after it, so two events 3 clocks apart still set the flag.
The flag is set at most 4 ``cfg_clk`` cycles after the ``pix_clk`` edge that
samples the beat or idle clock raising the event, or 10 when an earlier event's
handshake is still under way. Zero means "no event" on both sides, so a reset of
either domain alone can never create an event. A pix reset clears the request,
so an event whose request has been up for less than one ``cfg_clk`` cycle when
the reset takes hold may not set the flag.

The cfg side's request receiver is held in reset with the rest of the domain,
so after a ``cfg_rst_n`` it can't tell a request raised just after the reset
from an older one. The reset therefore sets a stale mark, which stays if the
receiver samples the request high on the third ``cfg_clk`` edge after the pin
rises (the first edge after the reset) and then holds until the request reads
low. A request under the mark is acknowledged without setting the flag, so an
event up to one ``cfg_clk`` cycle after the reset ends may not set it.

The commit acknowledge is marked in the same way, since an acknowledge that the
cfg side sees high after a ``cfg_rst_n`` belongs to a commit from before the
reset. The mark is set by the reset and clears two ``cfg_clk`` edges after the
first edge, from the third after the pin rises on, that samples the acknowledge
low, so on the fifth edge after the pin rises at the earliest. When ``pix_clk``
runs through the reset the mark always clears on that fifth edge, because the
pix side drops its acknowledge once its receiver of the request is cleared. The
cfg side takes an acknowledge only without the mark, so COMMIT reads 0 after the
reset even when a stopped ``pix_clk`` holds its acknowledge high, and shadowed
writes are taken. A COMMIT written while the mark stands (always the case in the
first three cycles after the reset) is kept as an order (``commit_order``).
COMMIT then reads 1, and the request rises on the edge after the mark clears,
the sixth after the pin rises at the earliest. The request has to wait, because
the pix side keeps its acknowledge high while it sees a request and would never
load one raised against the old acknowledge, and the cfg side would take that
acknowledge as its own.

Clock gating and scan
---------------------

Clock gates (``ICGx1_ASAP7_75t_R`` inside ``clock_gate``) sit on the working and
shadow banks, the line store's write register, the pyramid and the upsampler's
coarse registers, the SRAMs and their read-data holders (section "Power"), with
``scan_en`` as their test enable. The layout gives each SRAM's gate the drive of
a clock buffer (Layout flow note, section "SRAM clock gates"). Ten scan chains are
stitched after placement, 0 to 7 on ``pix_clk`` and 8 and 9 on ``cfg_clk``. Scan
flops (``SDFHx1``) have only QN, so the chains invert.

Power
-----

Power is the workload's (four 640 x 36 frames, 58,480 clocks at 841.7 ps) with
the SRAMs' typical view, so every figure here is an estimate. The sign-off
configuration adds 2.5 mW for every SRAM (2.63 mW in the 1.25 GHz grade) for
what the macro's view leaves out; that part is 37.5 mW, and no design change
moves it.

The SRAM's view charges 1.345 pJ on each edge of its clock pin whatever
``ce_in`` holds: 3.2 mW a macro at 1.188 GHz, 47.9 mW for the fifteen. The
store schedule (section "Store schedule") gives a line-store bank one read and
one write in 16 clocks and the coarse SRAMs fewer, so most of those edges carry
no access. Each SRAM's clock is therefore gated in its wrapper:

=====================  ======================================  ================================
gate                   enable, computed in the clock before    test enable
                       the edge that it lets through
=====================  ======================================  ================================
``u_macro_gate``       read request or write request           ``scan_en``
``u_holder_gate``      read request, registered                ``scan_en``
=====================  ======================================  ================================

Both are the project's ``clock_gate`` (an integrated clock gate with a latch
that is open while the clock is low). ``scan_en`` opens both in shift mode, so
that every holder flop shifts; in capture and in functional mode only the
enables count. The holders stay: they give the stores their fixed one-clock
return, and a register stage somewhere is needed for it. Moved ahead of the
macro, it would need the write data delayed as well (128 bits against the
holder's 128), so it would cost as many flops and gain nothing; gated, the
holders' 1,568 flops draw clock power only in the clock after a read, about 4% of
clocks on the workload.

From the access counts of base sign-off run 11 (power record under ``runs/``),
the estimate is:

=======================================  =========  ==========
part                                     before     after
=======================================  =========  ==========
SRAM clock pins (57,940 of 877,200        47.9 mW    3.2 mW
SRAM clocks carry an access, 6.6%)
SRAM read-data holders                    2.1 mW     0.1 mW
the thirty new gates                      --         0.5 mW
rest of the block, with SRAM leakage      28.2 mW    28.2 mW
configured SRAM power (2.5 mW x 15)       37.5 mW    37.5 mW
total                                     115.7 mW   69.5 mW
=======================================  =========  ==========

The clock pin row counts all fifteen macros, so its 3.2 mW after gating is
the whole, not one macro's 3.2 mW ungated. For the 1.25 GHz grade the same
counts give 122.1 mW before and about 73.4 mW after. Sign-off later measured
68.2 mW and 72.2 mW on the gated layouts (power record, section "Estimate and
measurement"). Nothing at the ports or in the registers changes: the output
stream is bit- and clock-identical, with the latency of 28 clocks for every
beat and two pixels every clock.

Floorplan
---------

The fifteen SRAMs take 15 x 16.72 x 84 = 21,067 um2. Utilization counts the
standard cells (taps included, fill and decap not) and the macros over the core.
The outline was fixed from the first routed pass of the frozen RTL, whose cells
came to 9,366 um2:

.. code-block:: text

   core   = (9,366 + 21,067) / 0.54 = 56,357 um2
   height = 151.20 um (560 rows, a multiple of 2.16 um so that the SRAM pins
            meet the M4 tracks)
   width  = 56,357 / 151.20 = 372.7 um, rounded to 372.82 um of whole sites

The core is 372.82 x 151.20 um (56,370 um2, aspect 2.47) and the die, with a
2.16 um pin ring, 377.14 x 155.52 um (58,652 um2). The SRAMs stand in one row
along the north edge, tops flush with the core, in pairs whose west member is
mirrored so that both pin edges face one 12 um channel. Seven pairs and the
single coarsest SRAM use 15 x 16.72 + 8 x 12 = 347 um of the width. West to
east: the line store, the coarsest store and the coarse store. The logic fills
the 67 um strip below in data-flow order, and video enters on the west edge and
leaves on the east. The Layout flow note gives the steps that led to this outline.

RTL freeze
----------

The RTL was frozen at the first routed pass, with ``COARSE_TAPS`` at 4. After
freeze an RTL change needs a reason from a report, a review or a failing test.

1.25 GHz speed grade
--------------------

The base revision also comes as a speed grade with ``pix_clk`` at 1.25 GHz
(800 ps). It is the same RTL and function, with the same ports, pins, outline,
supply bumps, port budgets and 28-clock latency; only the layout differs. It
carries two pixels every clock at the higher rate. There is no split-quadrant
revision and no chroma-bypass revision of the grade, so in it CONTROL bits 1
and 2 read 0 and ignore writes, as in the base.

4K derivative
-------------

The 4K derivative is for a 4K high-frame-rate camera: 3840 x 2160 at 240
frames/s in a total raster of 4400 x 2250. That is 2,376 Mpixel/s, the rate of
8K60, so the derivative runs at the same 1.188 GHz with two pixels a clock and
keeps the ports, clocks, registers, modes and 28-clock latency of the base. A line is
at most 3840 pixels (1920 beats), and in the 4K raster 280 idle clocks follow
it. Every row store is half as deep as in the base, so the derivative carries
eight SRAMs instead of fifteen. Its outline is given in the Layout flow note.

The derivative is the level ``millpond_shr_4k``, with exactly the base's ports.
It holds the base RTL with two parameters set: ``LINE_PIXELS`` (7680 in the
base, 3840 here) is the longest line, from which the line-store banks, the
coarse store layout and the raster limit follow, and ``BLOCK_ID`` (0x4D505348 in
the base, 0x4D50344B here) is the value of the ID register. As in the base,
CONTROL bits 1 and 2 read 0 and ignore writes (for the square-division
revision's bit 1 see section "4K square-division revision"). The reference model takes the
same limit as the second argument of its constructor, ``new(COARSE_TAPS, 3840)``,
which is 7680 when left out. Everything that this section does not name is as
in the base. Counts of SRAMs and accesses elsewhere in this document (fifteen
SRAMs, a line-store bank every 16 clocks, the power figures) are the base's; the
derivative's are given here, its outline in the Layout flow note and its power
in the integration notes (section "4K derivative").

Stores
~~~~~~

The words keep their layouts (sections "Line store", "Coarse store" and
"Coarsest store"). Only the number of SRAMs and the mapping of words to them
change:

==============  =======================================  =======================================
store           base                                     4K derivative
==============  =======================================  =======================================
line store      8 banks, word ``w`` in bank ``w mod 8``  4 banks, word ``w`` in bank ``w mod 4``
                at address ``w div 8``                   at address ``w div 4``
coarse store    3 pairs, even words in the first SRAM    3 SRAMs, one a row, word ``m`` at
                and odd words in the second, word ``m``  address ``m``
                at address ``m div 2``
coarsest store  1 SRAM, L2 at words 0 to 119, L3 at      1 SRAM, L2 at words 0 to 59, L3 at
                words 128 to 157                         words 128 to 142
SRAMs           15                                       8
==============  =======================================  =======================================

On a legal raster every store fills at most 240 words of an SRAM. In the coarse
store, merged row ``j`` goes to SRAM ``j mod 2`` and the unmerged L1 row to SRAM 2.
The pyramid and the upsampler address the coarse store as in the base, each pair
as an even and an odd bank at address ``m div 2``. The coarse store serves both
banks of a pair from one SRAM and takes the address's low bit from the bank that
makes the request.

Store schedule
~~~~~~~~~~~~~~

Clocks here count from the clock in which beat 0 of the line reaches the
upsampler (stage 2), so beat ``b`` is there in clock ``b``. A request stands at the
SRAM in the clock given, and the macro acts on the edge that ends it. L1 sample
``i`` (pixel ``8i``) reaches the pyramid in clock ``4i + 6``. The phase is the clock
mod 8, and mod 32 for the coarsest SRAM:

=====================  =================================================  ===============  ==========
SRAM                   access                                             clock            phase
=====================  =================================================  ===============  ==========
line store bank ``k``  read of word ``w`` (``k = w mod 4``), lines 1      ``2w - 1``       ``2k - 1``
                       and later
line store bank ``k``  write of word ``w``                                ``2w + 8``       ``2k``
coarse row             upsampler read of word ``m``, lines 1 and          ``8m - 7``       1
                       later
coarse row             gap read of word 0 for the next line               ``NX / 2 + 19``  3
coarse row             pyramid write of word ``m`` of row ``j``, line     ``8m + 22``      6
                       ``8j``
L1 row                 read of word ``m``, lines ``8j`` with ``j >= 1``   ``8m + 7``       7
L1 row                 write of word ``m``, lines ``8j``                  ``8m + 16``      0
coarsest               L3 read, ``i`` a multiple of 16, lines ``8j``      ``4i + 7``       7
                       with ``j >= 1``
coarsest               L2 read, ``i`` a multiple of 8, lines ``8j`` with  ``4i + 8``       8
                       ``j >= 1``
coarsest               L3 write, ``i mod 32 = 16``, L3 rows               ``4i + 17``      17
coarsest               L2 write, ``i mod 8 = 4``, L2 rows                 ``4i + 15``      31
coarsest               L2 flush of a last word with one sample,           ``NX / 2 + 7``
                       L2 rows
coarsest               L3 flush of a last word with one sample,           ``NX / 2 + 8``
                       L3 rows
=====================  =================================================  ===============  ==========

So a line-store bank sees word ``w + 4`` eight clocks after word ``w`` (16 in the
base), still with its reads on odd phases and its writes on even ones, nine
clocks after the read. A coarse row SRAM takes, in every 8 clocks, the
upsampler's read at phase 1 and, on lines ``8j``, the pyramid's write at phase 6.
On line ``8j`` the row written is ``j`` and the row read in the same SRAM is
``j - 2``, and word ``m`` is read 29 clocks before it is overwritten. On lines 1 to
8 both upsampler reads go to row 0, which makes one read. The L1 SRAM takes one
read and one write in 8 clocks, and the coarsest SRAM keeps the base's schedule,
at most four accesses in 32 clocks. No SRAM sees two accesses in a clock on a
legal raster. The coarse store joins the requests of a pair's two banks into
requests of their one SRAM before it drops a read that meets a write, so its
assertion (as in the base) judges each SRAM's joined requests. The last access of
a line is the gap read, 20 clocks after its last beat, and the next line's first
access (the line-store read of its word 0) comes at least 32 clocks after that
beat.

Read-data holders
~~~~~~~~~~~~~~~~~

A word that an SRAM reads in clock ``r`` stays in the wrapper's holder from clock
``r + 2`` to the clock after the SRAM's next read. With half as many SRAMs the
next read comes sooner, so every reader has to be within the shorter lifetime:

==================  ==========  ==========================  ==============================  ========================
SRAM                read        word held                   reader                          reads in clock
==================  ==========  ==========================  ==============================  ========================
line store bank     ``2w - 1``  ``2w + 1`` to ``2w + 8``    return register, even and odd   ``2w + 1``, ``2w + 2``
                                                            pair
L1 row              ``8m + 7``  ``8m + 9`` to ``8m + 16``   previous-row register, samples  ``8m + 9``, ``8m + 13``
                                                            ``2m`` and ``2m + 1``
coarse row          ``8m - 7``  ``8m - 5`` to ``8m + 2``    window luma and envelopes,      ``8m - 4``, ``8m``
                                                            samples ``2m`` and ``2m + 1``
coarse row, word 0  gap read    to clock 2                  start entries of group 0        0
coarsest, L3 word   ``4i + 7``  ``4i + 9``                  L3 previous-row register        ``4i + 9``
coarsest, L2 word   ``4i + 8``  ``4i + 10`` to ``4i + 40``  L2 previous-row register,       ``4i + 10``, ``4i + 26``
                                at least                    L1 samples ``i`` and ``i + 4``
==================  ==========  ==========================  ==============================  ========================

The base upsampler takes a sample's luma at ``group_start`` but its envelopes
four clocks later (``envelope_load[4]``), which would need the coarse word until
clock ``8m + 4``. In the derivative that is two clocks too late. On a 3840-pixel
frame, for example on line 9 and beats 8 to 11, the newest tap (sample 3, word 1)
would get the ``Cmax`` and ``Cmin`` of sample 5, and on beat 0 of every line the
start entries would load samples 2 and 3. The derivative's upsampler therefore
registers the envelopes of each row's newest sample at ``group_start``, together
with the luma, and on a line's first group those of the start sample as well
(two rows of 64 bits, 128 flops behind two clock gates). At ``envelope_load[4]``
the window takes its envelopes from these registers. The base loads them from
the holders as before.

The capture covers the derivative's ``COARSE_TAPS`` of 4 (and 6). With 2 taps the
upsampler takes sample ``2m + 1`` (word ``m``) at ``group_start`` in clock ``8m + 4``,
after the holder has moved on to word ``m + 1``, so the RTL refuses to elaborate
2 taps with a 3840-pixel line.

First rows of a frame
~~~~~~~~~~~~~~~~~~~~~

In a legal frame, as in the base, every word that a line reads was written
earlier in the same frame, so no output of the frame depends on a word of an
earlier one, whatever length the earlier frames' lines had:

- line 0 reads no SRAM;
- line ``y`` reads the line-store words that line ``y - 1`` wrote;
- lines 1 to 8 read merged row 0 in SRAM 0, written on line 0, and line 8 writes
  row 1 into SRAM 1;
- from line 9 on, rows ``c - 1`` and ``c`` were written on lines ``8c - 8`` and ``8c``,
  and the gap read after a line finds word 0 written, 5 clocks after the
  pyramid's last write;
- the L1 and coarsest SRAMs are written on line 0 and read from line 8 on.

Lines longer than 3840 pixels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A line longer than 3840 pixels breaks the raster rules like any other broken
line. It raises a raster error event, which sets STATUS.RASTER_ERROR, and its
pixels leave with the fixed latency, with content unspecified as section "Raster
rules" says. The stores keep the schedule above, so no SRAM sees two accesses in a
clock, but the addresses run past 239. A 3872-pixel line reaches address 241 of
the line-store banks, the coarse row SRAMs and the L1 SRAM, and words 60 (L2) and
143 (L3) of the coarsest SRAM. Longer lines wrap within the 8-bit address (from
4096 pixels on, line-store word ``w`` goes to address ``(w div 4) mod 256`` and
coarse word ``m`` to ``m mod 256``), so every address stays within the macro's 256
words. The frame that holds the long line may read words that no line of it
wrote (a 3872-pixel line after a 3840-pixel one reads line-store addresses 240 and
241), but its output is unspecified anyway. This does no harm, because the next
legal frame reads only words that it has written itself (section "First rows of a
frame").

4K square-division revision
---------------------------

Quad-link 3G-SDI routers take a 4K picture as four 1920 x 1080 quadrants, so
the 4K derivative also comes as a square-division revision,
``millpond_shr_4k_split``. It is to the derivative what the split-quadrant
revision is to the base: CONTROL bit 1 becomes SPLIT_QUADRANT, and with the
frame's shadowed bit set the full-resolution envelopes also restart at column
1920 (the even pixel of beat 960) and on line 1080. The bit is written with
CONTROL, read back in bit 1, loaded into its shadow by the same commit as
ENABLE, and cleared in the shadow by a pix reset and in its working copy by a
cfg reset, all exactly as in the split-quadrant revision (section
"Split-quadrant revision"). A write to CONTROL in mid-frame, committed with
COMMIT, therefore takes effect at the next frame start. The ID stays 0x4D50344B, so software finds the
feature by writing bit 1 and reading it back, as on the base.

The seams follow from the longest line. The column seam is at beat
``LINE_PIXELS / 4`` and the line seam on line ``LINE_PIXELS * 9 / 32``:

==============================  ================  =========
``LINE_PIXELS``                 column seam       line seam
==============================  ================  =========
7680 (split-quadrant revision)  3840 (beat 1920)  2160
3840 (this revision)            1920 (beat 960)   1080
==============================  ================  =========

Both are chosen in the envelope unit from the parameter, and the same two
registered flags (``restart`` and ``first_line``) carry them, so the envelope
loop gains no gate and the coarse levels are unchanged. With the bit clear
every output is bit- and clock-identical to the derivative's. Each seam acts
only inside the frame: a frame at most 1920 pixels wide has no column seam, a
frame at most 1080 lines tall has no line seam, and a frame within both sees
none (a 1920 x 2160 frame still restarts on line 1080). Latency stays 28
clocks. The reference model derives the seams from its line limit in the same
way.

The revision is made from the derivative's routed layout of release 1.4 in
metal and vias alone, from the derivative's own spare cells, so it drops in for
the derivative with the same cells, clock tree, pins and outline (Layout flow
note, section "4K square-division revision").
