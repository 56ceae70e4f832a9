MILLPOND-SHR interface
======================

The block has a video input and output on ``pix_clk``, a register port on
``cfg_clk`` and the scan ports. The two clocks are asynchronous to each other.
Formulas for the video path are in the MILLPOND-SHR specification.

Ports
-----

=================  =====  ====  ===========  ===========================================================
port               dir    bits  clock        description
=================  =====  ====  ===========  ===========================================================
``pix_clk``        in     1                  pixel clock, 1.188 GHz (1.25 GHz in the speed grade)
``pix_rst_n``      in     1     async        pixel domain reset, active low, at least 4 cycles
``cfg_clk``        in     1                  register port clock, 100 MHz
``cfg_rst_n``      in     1     async        register domain reset, active low, at least 4 cycles
``s_axis_tvalid``  in     1     ``pix_clk``  beat valid, no back-pressure
``s_axis_tdata``   in     48    ``pix_clk``  [11:0] even luma, [23:12] odd luma, [35:24] Cb, [47:36] Cr
``s_axis_tuser``   in     1     ``pix_clk``  first beat of a frame
``s_axis_tlast``   in     1     ``pix_clk``  last beat of a line
``m_axis_tvalid``  out    1     ``pix_clk``  beat valid
``m_axis_tdata``   out    48    ``pix_clk``  same layout as the input
``m_axis_tuser``   out    1     ``pix_clk``  first beat of a frame
``m_axis_tlast``   out    1     ``pix_clk``  last beat of a line
``csr_req``        in     1     ``cfg_clk``  request, held until ``csr_ack`` rises
``csr_we``         in     1     ``cfg_clk``  1 for a write
``csr_addr``       in     8     ``cfg_clk``  word address
``csr_wdata``      in     32    ``cfg_clk``  write data
``csr_ack``        out    1     ``cfg_clk``  acknowledge
``csr_rdata``      out    32    ``cfg_clk``  read data, valid while ``csr_ack`` is high
``scan_en``        in     1                  scan shift enable
``scan_mode``      in     1                  scan test mode, holds the internal resets inactive
``scan_in``        in     10                 chain inputs, 0 to 7 on ``pix_clk``, 8 and 9 on ``cfg_clk``
``scan_out``       out    10                 chain outputs (tied low in the RTL)
=================  =====  ====  ===========  ===========================================================

Port timing, taken from the mean clock arrival at the registers, the same in
the 1.25 GHz speed grade:

===================  ===========  ============
ports                input delay  output delay
===================  ===========  ============
``s_axis_*``         380 ps
``m_axis_*``                      340 ps
``csr_*``            5 ns         5 ns
===================  ===========  ============

Video
-----

A beat is transferred in every clock with ``s_axis_tvalid`` high. There is no
``tready``. The beat leaves on ``m_axis`` exactly 28 clocks later with the same
``tuser`` and ``tlast``, and ``m_axis_tvalid`` is high in exactly those clocks.
The raster rules and what happens when they are broken are in the MILLPOND-SHR specification
(Raster rules). In short:

============================================  ==========================================
event                                         outcome
============================================  ==========================================
legal raster                                  processed pixels, 28 clocks later
line not a multiple of 32 pixels, or longer   STATUS.RASTER_ERROR set, beats still leave,
than 7680, or not the frame's first length    content of every beat that leaves after it
                                              unspecified until the next ``tuser``
gap inside a line                             as above
under 32 idle clocks between two lines        as above
``tuser`` on a beat that does not start a     as above
line
beats after a pix reset, before ``tuser``     dropped, never leave, raise no raster error
============================================  ==========================================

Resets
------

Each reset pin is sampled by a two-flop synchronizer in its own domain, so the
domain enters reset on the second clock edge after the pin falls and leaves it
on the second edge after the pin rises, counting from the first edge that
samples the pin's new level. "In reset" below means that interval. A beat or
request sampled on the edge on which the domain leaves reset is still in reset,
and the next edge (the third after the pin rises) samples the first cycle after
the reset. Outputs in the two cycles after the pin falls still show the state
from before the reset. ``cfg_rst_n`` is sampled by a second synchronizer on
``pix_clk``, which holds the pix side's receivers of the commit request and the
raster error acknowledge cleared over the same interval in ``pix_clk`` edges.
The specification's section Resets says what each reset clears.

The pix side's receivers are cleared only on ``pix_clk`` edges. If ``pix_clk``
is stopped for the whole of a cfg reset, they keep what they held. When the
request of a pending commit had reached the pix side but had not been loaded as
the clock stopped, a frame whose ``tuser`` is sampled on the first ``pix_clk``
edge after the clock restarts then loads the shadows from the working registers
as they stand (their reset values or what has been written since), although the
reset dropped the commit. The acknowledge of that load can also make COMMIT read
1 for one ``cfg_clk`` cycle. A frame that starts on a later edge is not
affected.

Register port
-------------

A transfer is a four-phase handshake on ``cfg_clk``. The master raises
``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata`` stable. The block
performs the access and raises ``csr_ack`` one or two cycles later, with
``csr_rdata`` valid for a read. The master then drops ``csr_req``, and the block
drops ``csr_ack`` in the cycle after it sees ``csr_req`` low. A new request may be
raised once ``csr_ack`` is low. A write takes effect in the cycle ``csr_ack``
rises. While ``cfg_rst_n`` holds its domain in reset the block gives no
``csr_ack`` and accepts nothing. A request that waits through a reset is
accepted after it, and a write accepted in the first cycle after the reset
stays.

Register map
~~~~~~~~~~~~

Addresses are word addresses. "S" marks a shadowed register: the video path uses
its shadow, loaded from the working copy at the first frame start after COMMIT.
Reads always return the working copy. Unused bits read 0, and unused addresses
read 0 and ignore writes.

===========  ===============  ======  ===  ====================  ========================================================
address      name             access  S    reset                 fields
===========  ===============  ======  ===  ====================  ========================================================
0x00         ID               RO           0x4D505348            block identifier
0x01         CONTROL          RW      yes  0x0                   [0] ENABLE, [1] SPLIT_QUADRANT, [2] CHROMA_BYPASS
                                                                 (each in its own revision only, else reads 0)
0x02         COMMIT           RW           0x0                   [0] write 1 to request; reads 1 while a commit is
                                                                 pending or its acknowledge is awaited
0x03         STATUS           RW1C         0x0                   [0] WRITE_WHILE_PENDING, [1] RASTER_ERROR,
                                                                 sticky, cleared by writing 1
0x04         DECAY_FULL       RW      yes  0x1010                [7:0] dh, [15:8] dv, full resolution
0x05         DECAY_L1         RW      yes  0x1010                [7:0] dh, [15:8] dv, L1
0x06         DECAY_L2         RW      yes  0x1010                [7:0] dh, [15:8] dv, L2
0x07         DECAY_L3         RW      yes  0x1010                [7:0] dh, [15:8] dv, L3
0x08         SIM_SHIFT        RW      yes  0x4                   [3:0] similarity shift
0x10 - 0x13  SIM_TABLE        RW      yes  0xFFFFFFFF            four 8-bit entries a word, entry 4a+b in bits [8b+7:8b]
0x40 - 0x60  LUMA_LIFT        RW      yes  0x400                 [11:0] knot 0 to 32
0x68 - 0x88  LUMA_COMPRESS    RW      yes  0x400                 [11:0] knot 0 to 32
0x90 - 0xB0  CHROMA_LIFT      RW      yes  0x400                 [11:0] knot 0 to 32
0xB8 - 0xD8  CHROMA_COMPRESS  RW      yes  0x400                 [11:0] knot 0 to 32
===========  ===============  ======  ===  ====================  ========================================================

CONTROL.SPLIT_QUADRANT exists in the split-quadrant revision and in the 4K
derivative's square-division revision only. Set and committed, it makes the
full-resolution envelopes restart at column 3840 and line 2160 (column 1920 and
line 1080 in the 4K square-division revision) from the next frame start on
(specification, sections "Split-quadrant revision" and "4K square-division
revision"); clear, the block behaves exactly as the base revision or the
derivative. A pix reset clears it in the shadow with ENABLE. In the base
revision and the 4K derivative bit 1 ignores writes and reads 0.

CONTROL.CHROMA_BYPASS exists in the chroma-bypass revision only. It is written
and read back with CONTROL and loaded into its shadow by the same commit as
ENABLE. With ENABLE and CHROMA_BYPASS both set in the shadow, ``tdata[47:24]``
(Cb and Cr of the beat) leaves exactly as it entered, 28 clocks later, while
``tdata[23:0]`` is processed as before (specification, section "Chroma-bypass
revision"). With ENABLE clear the whole beat passes as before. A pix reset
clears the bit in the shadow with ENABLE; a cfg reset clears its working copy;
a write to CONTROL while a commit is pending changes no bit of CONTROL and sets
STATUS.WRITE_WHILE_PENDING. In the base revision, the split-quadrant revision
and the 1.25 GHz grade bit 2 ignores writes and reads 0, and in the
chroma-bypass revision bit 1 does.

Commit
~~~~~~

#. Software writes the working registers it wants to change.
#. It writes 1 to COMMIT. COMMIT reads 1 from then on, and the request rises on
   the ``cfg_clk`` edge on which the write's ``csr_ack`` rises.
#. At the first frame start that sees the request, every shadow register loads
   in one clock. The first beat of that frame and every beat after it use the
   new values. A frame whose ``tuser`` is sampled on the third ``pix_clk`` edge
   after the ``cfg_clk`` edge on which the request rose, or later, sees it, and
   one sampled on the first ``pix_clk`` edge after it, or earlier, never does.
#. The acknowledge returns, the request falls and COMMIT reads 0 again, at most
   6 ``cfg_clk`` cycles after the load.

A commit waits for a frame start without bound, and COMMIT stays 1 while
``pix_clk`` is stopped with the acknowledge still high. A pix reset leaves a
pending commit and the pix side's receiver of the request as they are, so the
commit is carried out at the first frame start after the reset, even by a frame
whose ``tuser`` is sampled in the first cycle after it. After a pix reset the
CONTROL shadow reads as pass-through until the next commit, so software commits
again after every pix reset.

A cfg reset drops a pending commit (specification, section "Resets", gives the
edges). COMMIT reads 0 after it even if ``pix_clk`` has stopped with the
acknowledge of an earlier commit still high, so shadowed writes are taken and
software can set the block up before the video clock runs. Until the cfg side
has seen that acknowledge low, a COMMIT is held back as described in section
"Requests that meet".

Requests that meet
~~~~~~~~~~~~~~~~~~

==================================================  ===========================================================
case                                                outcome
==================================================  ===========================================================
write to a shadowed register while COMMIT reads 1   acknowledged with no effect, STATUS.WRITE_WHILE_PENDING set
write of 1 to COMMIT while COMMIT reads 1           no effect
write of 0 to COMMIT while COMMIT reads 1           no effect, the commit stays pending
write of 1 to COMMIT in the first three cycles      COMMIT reads 1 at once, and the request rises once the
after a cfg reset, or later while the pix side      cfg side has seen the acknowledge low (specification,
still holds the acknowledge of a commit from        section "Crossings"); steps 3 and 4 of the commit count
before the reset                                    from that edge
write to CONTROL, STATUS or ID                      ID ignores writes, STATUS clears the bits written with 1
raster error event in the cycle STATUS is cleared   the flag stays set: the event wins
write-while-pending in the cycle STATUS is cleared  the flag stays set
pix reset in the clock of a shadow load             the reset wins and the load does not happen; the request
                                                    stays pending for the next frame start
cfg reset while a commit is pending                 the commit is dropped and the working registers cleared
                                                    (specification, section "Resets"); a load that the pix
                                                    side had already made stands
raster error request sampled high on the first      acknowledged without setting the flag
``cfg_clk`` edge after a cfg reset
two raster error events during one handshake        the second is sent after the first, the flag is set
                                                    (it is one flag, so one is indistinguishable from two)
==================================================  ===========================================================

4K derivative
-------------

The 4K derivative (level ``millpond_shr_4k``) is the block for 3840 x 2160 video
at 240 frames/s on the same 1.188 GHz ``pix_clk``. Two values differ from the
base:

===============  ============  ==============
item             base          4K derivative
===============  ============  ==============
ID register      0x4D505348    0x4D50344B
raster limit     7680 pixels   3840 pixels
===============  ============  ==============

A line longer than 3840 pixels is a raster error in the derivative: it sets
STATUS.RASTER_ERROR, and its beats still leave 28 clocks later. Everything else
is the base's: the ports and their timing, the register map (CONTROL bits 1 and
2 read 0 and ignore writes), the commit, the resets and the latency. The
MILLPOND-SHR specification (section "4K derivative") describes the stores inside.

The derivative's square-division revision, ``millpond_shr_4k_split``, has the
derivative's ports, pins, outline, ID and timing, and adds CONTROL bit 1,
SPLIT_QUADRANT, with its seams at column 1920 and line 1080. It is made from the
derivative's release 1.4 layout in metal and vias alone.
