MILLPOND-SHR verification
=========================

We check the block with one self-checking testbench, ``tb/millpond_tb.sv``,
which drives the top level through its ports only. Every beat that leaves is
compared with the reference model (``model/millpond_model_pkg.sv``), and in
every ``pix_clk`` cycle the bench also checks ``m_axis_tvalid``, the latency of
28 clocks and the beat's ``tuser`` and ``tlast``. The register port is checked
on every transfer, and sticky STATUS flags are read back once the last event
has crossed. Idle clocks carry junk ``tdata``, ``tuser`` and ``tlast``, which
the block must ignore. The bench makes both clocks itself and can stop either
of them low and start it again.

A run is chosen with ``+test=NAME`` (and ``+seed=N`` for the random test). The sign-off command builds the
bench in Verilator and runs it once for each entry of ``design.json``. The last line of a run is ``BENCH
PASS`` or ``BENCH FAIL``, and a watchdog ends a run that has not finished after 2 ms of simulated time. The
twelve runs took 6.5 s of simulation together in release 1.7's base sign-off run (run 19), against a limit of 40 s.
The figure moves with the machine's load, so each run record gives its own.

Runs
----

=========================  ==================================================================
run                        what it covers
=========================  ==================================================================
``+test=workload``         Four 640 x 36 frames at random gaps with a commit during the
                           second frame. It gives the cycle count and the pixel rate.
``+test=edges``            Bright line ends next to dark line starts, also across a frame
                           boundary, the first rows of frames from 1 to 17 lines, and
                           32-pixel lines at the 32-clock minimum gap.
``+test=extremes``         Flat black and white with every decay at 255, zero denominators,
                           similarity tables with zeros, detail between the coarse samples,
                           curves at full scale, zero and alternating. A 576 x 140 frame with
                           small L3 decays and large L1 and L2 decays lets L3 win the merge on
                           L3 row 1, with five L3 samples a row and an odd last L3 word.
``+test=commit``           Field widths, the read-only ID and unused addresses, writes while
                           a commit is pending, STATUS clearing, a commit during traffic and a
                           new commit at every frame start at the minimum gap.
``+test=pix_reset``        A pix reset in mid-line with register traffic, beats dropped until
                           ``tuser``, CONTROL back to pass-through and a commit pending across
                           the reset, then ``commit_pix_reset``.
``+test=cfg_reset``        A cfg reset in mid-traffic with a pending commit, a sticky flag and
                           a write that waits through the reset, then
                           ``cfg_reset_pix_stopped``.
``+test=resets``           Both resets at their minimum length from power-up, then pix, cfg
                           and both resets at 40 offsets around a COMMIT request. A frame that
                           a reset meets may match any of up to three candidate settings.
                           Then ``power_up_resets`` and ``power_up_cfg_stopped``.
``+test=raster``           Each raster rule broken on its own, the flag set, cleared and set
                           again, no flag from a reset alone, and an error request across a cfg
                           reset. One pattern makes the coarsest store's read and write meet.
``+test=wide``             One 7680 x 10 frame.
``+test=tall``             One 32 x 2176 frame, past line 2160.
``+test=random +seed=3``   Three to five frames of random size (32 to 1024 pixels, 1 to 28
``+test=random +seed=8``   lines), content and settings, with commits during frames.
=========================  ==================================================================

Frames after a raster error are checked for latency, ``tuser`` and ``tlast``
only, because their content is unspecified until the next ``tuser``.

Commit across a reset of one domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four short tests check the commit handshake at a reset of one domain
(MILLPOND-SHR interface, sections "Commit" and "Requests that meet", and the
specification, section "Resets"). They run at the end of the reset runs above,
and each also runs alone under its own name, for example
``+test=commit_pix_reset``. Every frame is a legal 64 x 2 frame, and its beats
are checked against the model with the settings that the bench expects the
frame to use. Each test first makes a commit while no video runs, so that
COMMIT reads 1.

=========================  ==================================================================
test                       what it checks
=========================  ==================================================================
``commit_pix_reset``       A pix reset of 4 clocks, then a frame whose ``tuser`` is sampled
                           in the first clock after the reset. The pending settings load with
                           that frame's first beat, and COMMIT reads 0 ten ``cfg_clk`` cycles
                           after the frame.
``cfg_reset_pix_stopped``  The commit loads at a frame start and ``pix_clk`` stops low three
                           clocks later, with the acknowledge still high. A cfg reset of 4
                           cycles follows 20 cycles later. Ten cycles after it COMMIT reads
                           0, DECAY_L1 takes 0x0203 and reads it back, and STATUS reads 0. A
                           new commit then reads 1 while ``pix_clk`` stands still and loads at
                           the first frame start after the clock runs again.
``power_up_resets``        Both reset pins fall together in the middle of a ``cfg_clk``
                           cycle. ``pix_rst_n`` rises after 4 ``pix_clk`` cycles and
                           ``cfg_rst_n`` after 4 ``cfg_clk`` cycles. The frame's ``tuser`` is
                           sampled in the first clock after the pix domain leaves reset, or up
                           to 8 clocks later, one case for each. Every beat leaves unchanged
                           and COMMIT reads 0 afterwards.
``power_up_cfg_stopped``   ``cfg_clk`` stops and ``cfg_rst_n`` is held low. Nine pix resets
                           of 4 to 12 clocks follow, each with a frame whose ``tuser`` is
                           sampled 0 to 8 clocks after the first clock out of reset, and every
                           beat leaves unchanged. Then ``cfg_clk`` runs again, the cfg reset
                           ends, COMMIT reads 0 and a new commit loads at the next frame start.
=========================  ==================================================================

The last two stand for power-up. The bench can't give the block's flops
arbitrary values, so the commit left pending with ENABLE set takes the place of
a commit request that powers up at 1. The cfg reset must drop that commit, so
every beat before the next commit must leave as it came.

No test covers the raster error acknowledge's receiver on the pix side, which a
pix reset also keeps. A copy that clears it with the pix reset again passes all
four tests and ``+test=raster``. By reading the RTL, such a copy can lose the
flag of an event in the first two clocks after a pix reset that cut an error
handshake short, and no bench test reaches that window.

Surviving mutants
-----------------

Four mutants of the sign-off mutant check survive the bench. For each, we went
through the specification for an input that changes an output which the
specification defines, and found none. The reasons follow. We also ran each
mutant next to the unchanged RTL on the same legal traffic (random sizes up to
7680 pixels, frames of up to 150 lines with L3 winning the merge, junk in idle
clocks) and compared every output in every cycle, with no difference.

``rtl/envelope.sv:52``, ``line_stage[4]`` loads ``line_stage[2]``.
  Stages 4 to 8 of the envelope unit then carry the line number of the beat one
  clock younger. This differs only for the last beat of a line, when the next
  clock already belongs to another line or is an idle clock with ``tuser`` set.
  The last beat holds pixels ``NX - 2`` and ``NX - 1``. Envelopes spread only to
  the right and downwards, so the change stays in those two columns and never
  reaches an L1 sample at ``x = 8i``, which is all that the pixel path sees of the
  full-resolution envelopes. The pyramid samples beats ``4i``, and the last beat
  of a legal line is never one of them.

``rtl/coarsest_store.sv:17``, the colliding read is no longer dropped.
  Only an illegal raster brings a read and a write of the coarsest SRAM into one
  clock, and the changed read data then feed only that frame, whose content is
  unspecified. Every coarsest word that a legal frame uses is written on its own
  line 0 and read again before use. ``+test=raster`` now makes the two accesses
  meet (line 0 ends on L1 sample 4 and seven 1-beat lines follow with no gap), and
  the ``sram_256x128`` assertion fails on this mutant in RTL simulation. The
  mutant check simulates the design without its assertions, so there the mutant
  stays.

``rtl/upsampler.sv:123``, coarse rows are also read on line 0.
  On line 0 the upsampler then reads pair 1. The window registers load only
  outside line 0, and line 0's sums are forced to zero. The pyramid writes only
  pair 0 on line 0, so no read meets a write, and every word that a later line
  uses is read again in that line or in the gap before it. These are reads that
  no output uses.

``rtl/pyramid.sv:403``, the L3 word index loads in every clock but the L3 step.
  The index then holds ``late_index[9:5]`` of the sample before. At the store of
  an odd L3 sample (L1 sample ``32w + 16``) that is sample ``32w + 15``, in the
  same word ``w``. At the end-of-line flush it is the third-last sample, which
  shares its word with the pending even L3 sample because no odd L3 sample
  follows it. Every coarsest write of a legal raster therefore goes to the same
  address. Only a gap inside a line, which is illegal, flushes in mid-line with a
  different address. We compared the coarsest store's write port in every clock
  over L3 rows after the first, with several L3 words, and found no difference.

Not tested
----------

Two outcomes of the interface's "Requests that meet" table are not reached by
the bench. A raster error event in the very cycle that STATUS is cleared can't
be placed to the cycle from outside, because the event reaches the cfg side
through a synchronizer of uncertain delay. A write-while-pending in the cycle
that STATUS is cleared can't happen, because the register port takes one
transfer at a time, so that row only states the rule. The RTL gives the event
priority over the clear in both cases.

Store assertions
----------------

Besides the bench's own checks, the RTL holds assertions that end a run with
``$error``. They are not synthesized:

==================  ===================================  =================================
module              where                                fires when
==================  ===================================  =================================
``sram_256x128``    each SRAM's wrapper                  read and write requested in one
                                                         clock
``line_store``      each bank, where a read that meets   a read of the bank meets its write
                    the write is dropped
``coarse_store``    each SRAM, where a read that meets   a read of the SRAM meets a write
                    a write is dropped                   (in the derivative, the joined
                                                         requests of the pair's banks)
``coarsest_store``  its SRAM, where a read that meets    a read meets a write
                    a write is dropped
``coarse_store``    each pair of the derivative, where   both banks of the pair are read
                    the pair's requests are joined       in one clock
==================  ===================================  =================================

Each of them also fails on an unknown request, from the clock after the first
edge that samples the pix reset (``sram_256x128: unknown request after reset``,
``line_store: unknown request of bank 0 after reset`` and so on). Requests before
that edge are not judged.

A store message names the store, the SRAM and the line at the upsampler, for
example ``coarse_store: read and write of SRAM 0 meet on line 0``. Because each
store drops the read before the wrapper, the wrapper's assertion can't fail on a
collision in the schedule, and the store assertions are the ones that see it.

The store assertions judge only frames without a raster error. From an error
event to the next frame start they stay quiet, because an illegal raster can make
the accesses meet. ``+test=raster`` does this in the coarsest store on line 8, and
the derivative's ``raster,long_line`` run does it in all three stores. Without
that condition both runs fail on the assertions.

Every run of both bench lists passes with the assertions in place (commit
``1cdb7a3``), in the sign-off command's bench (7.2 s of simulation for the base and
14.9 s for the derivative) and in the simulator, and no store message appears in
any log. So does ``make 4k-frame``.

``make test-store-assertion`` shows them failing. It copies the sources to
``build/checks/store_test``, moves the gap read of a coarse row's word 0 onto the
pyramid's last write to the same SRAM by changing the upsampler's
``GAP_READ_DELAY`` from 18, and runs ``+test=workload`` in the simulator. It passes
only if the run fails with the coarse store's message. In the base a line's last
coarse word is odd and goes to the pair's other SRAM, so the read moves onto the
last even word. The derivative keeps a row in one SRAM, and ``make
4k-test-store-assertion`` moves the read onto the row's last write, as in the
design review (finding E2):

==========  =========  ===============  ========  ===============================
level       delay      gap read clock   messages  checks failed
==========  =========  ===============  ========  ===============================
base        5          ``NX / 2 + 6``   20        38, the first on line 1, beat 0
derivative  13         ``NX / 2 + 14``  6         29, the first on line 1, beat 0
==========  =========  ===============  ========  ===============================

``make test-unknown-request`` shows the unknown-request assertions failing. It
copies the sources to ``build/checks/unknown_test`` and sets one read request of
each store to x: the line store's bank read (``read_bank``), the pyramid's read
of the coarse store (``bank_read_enable``) and the pyramid's registered read of
the coarsest store (``coarsest_read``), which holds 0 through the reset and turns
unknown at its release. It runs ``+test=cfg_reset`` and passes only if the run
fails with the wrapper's message and each store's. In the derivative the damaged
coarse requests are the ones that the pair assertion judges, so ``make
4k-test-unknown-request`` also expects the pair message. The undamaged copy
passes the same run. The simulator does not stop on an ``$error``, so the
damaged run goes on to the end of the test and its log grows to about 100 MB.

In the derivative the coarse store keeps both banks of each pair in one SRAM. If both banks of a pair were
read in the same clock, the two requests would merge into one read of the odd word, and the even bank would
take that word as its own without any sign. ``make 4k-test-pair-assertion`` runs the workload on a scratch
copy of the derivative in which the pyramid decodes the odd L1 read of pair 2 from beat bit 4 instead of bit
3, which moves it onto the even read's beat. The run must fail with ``coarse_store: reads of both banks of
pair 2 meet in one clock``, first on line 8. Without the assertion the same move shows only as 512 failed
bench checks, the first on line 10. The base's and the derivative's synthesized netlists are byte for byte
those built before the assertion was added, and both benches pass.

Lists of tests
--------------

The split-quadrant and chroma-bypass benches run several tests in one simulation (``+test=a,b,c``), and
every test of a list must draw the same settings and gaps as it does alone. Each test seeds its dice from
the run's seed and its own name, with the salt assigned at the start of each test rather than in its
declaration, because an initializer in a static block runs only once and handed each test the salt of the
one before it. The workload and cfg_reset tests also count frames from their own start, since the frame
count carries across a list. ``make test-eco-seed`` runs ``split_columns`` after ``workload`` and alone with
seed 3 and passes only when the seam counts agree (303 299 2079 15373 0 303 299; the old patch gave 300 296
2077 15368 0 300 296 after ``workload``). ``make test-chroma-seed`` does the same for ``chroma_frames`` (beat
counts 93 93 93 0 95 0 94 64 2028 2023 2034 2021 alone and in the list). Both fail on a copy with the old
declaration. In the chroma-bypass bench's list of seven tests, all 40 beat counts now equal those of the same
tests run alone, where 6 differed. Some state still carries across a list without changing any draw: the
block's registers, the clock phase and the first test's choice of power-up. ``+test=edges,commit`` fails on
its 12 working-register checks, with the old and the new patch alike, because ``edges`` leaves a commit
pending; no bench list holds that pair.

Other checks
------------

Besides the sign-off command's own checks, the project runs the reference
model's self-test (``make model``), a scan shift through all ten chains of the
laid-out netlist (``make scan-sim``), a four-state run that finds no unknown
control output after reset (``make xcheck``), the SLVT share and the clock skew
and insertion at every corner and mode (``make check-vt``, ``make
check-clocks``) and the floorplan and scan targets (``make check-floorplan``).
``make test-own-checks`` shows each of them failing on a damaged input, and
``make test-store-assertion`` and ``make test-unknown-request`` do the same for
the store assertions.

The 4K derivative, its square-division revision and the base revisions' start add these, described in
the Layout flow note:

==================================  ==============================================================
test                                damaged inputs that must fail
==================================  ==============================================================
``make 4k-test-floorplan-check``    four copies of the derivative's placed layout, one for each
                                    rule that only the derivative uses (side pins 0.576 um apart,
                                    outputs over the east edge's full height, the lone coarse
                                    SRAM's own channel, envelope cells under ``u_core``), and four
                                    of the base's cases, while the placed layout passes (11 checks)
``make test-4k-split-start-check``  a copy of the derivative's routed DEF with one filler moved by
                                    a site, which the revision's start check must name
``make test-4k-split-revision-``    copies of the revision's routed DEF with one filler moved by a
``check``                           site and with one via moved by a track, each of which the
                                    revision's digest check must name
``make test-base-start-check``      a copy of the base's routed DEF with one filler moved by a site,
                                    which the base revisions' start check must name
``make 4k-test-pair-assertion``     the derivative's sources with one L1 read moved onto its pair's
                                    other read
``make 4k-test-unknown-request``    the derivative's sources with each store's read request unknown
                                    after reset
==================================  ==============================================================

SRAM clock gates
----------------

The SRAM clock gates and the holders' gates (specification, section "Power") change no output, so the
locked bench runs on them unchanged and passes on the RTL, on the synthesized netlist and on the laid-out
netlist from three random starts and from all ones (base sign-off run 13, gatesim). The mutant check of
that run catches the same mutants as release 1.2 and leaves the same four survivors, described above.
One drawn mutant in the wrapper, a read request stuck at 1 in the macro's access term, is set aside by the
mutant check's rule for a RAM's idle pins: it clocks the macro on idle clocks and reads a word that no
holder loads.

Each SRAM gate's enabled clocks were compared with the SRAM's accesses on the workload run. The gated
clock reaches each SRAM in exactly the clocks with ``ce_in`` high, 57,940 of 877,200 in all (power record
under ``runs/``).

A hand mutant that ties the holder's gate enable to 1 survives the bench. With the macro gated, ``rd_out``
changes only at an access, so a holder that loads in every clock differs from the design's only after a
write that follows a read. In a line-store bank that write is of the same word, nine clocks after its
read, and the macro's view returns the old word on a write, so the holder keeps its value. In the coarse
and coarsest stores a write to another word does change such a holder, and the bench shows no output that
uses the holder before the next read. That was seen in simulation and not proved. No mutant of this kind
was drawn by the mutant check, so nothing is listed as pending.

Split-quadrant revision
-----------------------

The split-quadrant revision adds CONTROL.SPLIT_QUADRANT, which makes the
full-resolution envelopes restart at column 3840 and on line 2160 (MILLPOND-SHR
specification, section Split-quadrant revision). Its model and testbench are
the base files with two patches, ``eco/model.patch`` and ``eco/tb.patch``, which
``make eco-src`` applies together with the RTL patch to a copy under
``build/eco/src``. The revision's sign-off configuration runs the bench list of
``eco/design.json``.

Model
~~~~~

The model's settings gain the bit. With it set, the line envelope takes the
sample at x = 3840 and on line 2160, as it does at x = 0 and on line 0, and the
coarse levels, the merge and the pixel path run the base code unchanged.
``make eco-model`` runs the self-test, which now also checks:

- the unrolled two-pixel loop with the restart flag on beats 0 and 1920 against
  the serial form with the column seam, on 120 lines of 3872 to 7680 pixels,
- a bright or dark band just before each seam: with the bit set the first
  envelope after the seam is the sample, with the bit clear the band carries
  across, and nothing before the seam changes,
- frames across the column seam (3872 x 20, 4096 x 17), the line seam (32 x 2176)
  and both (3872 x 2168) against the whole-frame reference, which has the seams
  written in,
- the patched model against the base model, line by line, on beats, positions,
  the line store and every coarse row.

The base model for the last check is made by the build. The model patch copies
``model/millpond_model_pkg.sv`` to ``model/millpond_base_model_pkg.sv`` and
renames the package, so the comparison always runs against the base tree's
current model, and a change to the base file's first lines makes the patch fail
rather than leave a stale copy. With the bit clear, 15 frames match the base
model exactly: 3872 x 20 and 7680 x 9 across the column seam, 32 x 2176 across
the line seam and 12 random frames of up to 1024 x 40. With the bit set, frames
that stop at the seams (3840 x 12, 32 x 2160 and 6 random ones) match as well,
while frames across a seam differ in 3 to 304 beats. The self-test takes about
a minute, most of it for the 3872 x 2168 frame.

Testbench
~~~~~~~~~

The patched bench reads CONTROL through a mask of 0x3, carries SPLIT_QUADRANT in
its settings image and clears it with ENABLE in its own shadow at a pix reset.
Two seam pictures are added. Each puts a band at one extreme (4095 or 0) just
before the seams, 1 to 7 pixels left of column 3840 depending on the line and on
lines 2153 to 2159, and texture near the other extreme (400 or 3700, within 64
codes) in the 32 columns and 16 lines just after them. The band stops short of
column 3832 and line 2152, because these are L1 sample positions and the L1
recurrence would carry the band across the seam whatever the full-resolution
envelopes do. The texture after the seam stays clear of 0 and 4095, because a
pixel at either extreme gets position 0 or 4095 whatever its envelopes are.

In the split tests every frame also goes through a twin model with the bit
inverted. The bench counts the beats in which the two models differ and
requires that count to be nonzero for a frame across a seam and zero for a
frame whose seams lie outside it. A frame that matches the model under one
setting would therefore fail under the other, which is what lets the commit
tests see which setting a frame ran with.

A run now takes a comma-separated list of tests, each seeding its random draws
as it would alone, so ``+test=wide,tall`` drives the same frames and settings as
the two base runs. The sign-off bench takes at most twelve runs, so wide and
tall share one run and the three split tests share another:

=========================  ============================================================
test                       what it covers
=========================  ============================================================
``split_columns``          Bit set: 3872 x 18 bright left of column 3840 and dark right
                           of it, the reverse, 4096 x 17 bright and 7680 x 9 dark. A
                           3840 x 10 frame, whose seam lies outside, is unchanged by
                           the bit. The first two frames again with the bit clear.
``split_lines``            A 32 x 2176 frame bright above line 2160 and dark below with
                           the bit set, and a commit that clears it on line 2100. The
                           next 32 x 2176 frame, dark above, runs clear while a commit
                           sets the bit on line 2150, and a 3872 x 4 frame shows it set.
                           A 32 x 2160 frame is unchanged by the bit.
``split_control``          CONTROL read-back, a write without a commit, commits in
                           mid-frame in both directions, the bit without ENABLE (video
                           passes through), a write to CONTROL while a commit is
                           pending, a pix reset (the next frame passes through, the
                           working copy still reads 3, a new commit brings the bit
                           back), commits pending across a pix reset in both
                           directions, and a cfg reset that clears the working bit
                           and leaves the frame's setting. All frames are 3872 x 4.
``split_corner``           One 3872 x 2168 frame across both seams. Not in the list.
=========================  ============================================================

Every frame across a seam differs from its twin in 45 to 15,373 beats. The two
frames whose seams lie outside, and the pass-through frames, differ in none.
Pixel 3840 of line 2160 is reached only by ``split_corner``. We checked that its
picture shows that pixel: a model that skips only the horizontal or only the
vertical restart there changes 96 beats of the frame.

Run times
~~~~~~~~~

Times are the simulator's wall time in run ``build/so_eco_func`` (commit
``a28ef05``), with other jobs on the machine.

============================================  ==========  ======
run                                           clocks      time
============================================  ==========  ======
eight base runs, workload to raster           443,170     6.0 s
``+test=wide,tall``                           154,180     1.3 s
``+test=random +seed=3`` and ``+seed=8``      66,793      0.9 s
``+test=split_columns,split_lines,...``       675,938     6.7 s
all twelve                                    1,340,081   14.9 s
``+test=split_corner``, by hand               4,272,197   60 s
============================================  ==========  ======

The three split tests take 237,055, 325,986 and 113,480 clocks on their own.
The twelve base runs took 8.6 s on the same machine. Wall times move with the
load: ``make eco-bench`` (``build/so_eco_bench``, from the tree of the commit
that adds this section) took 20.6 s for all twelve, 12.1 s of it for the split
run.

``split_corner`` alone is over the 40 s that the sign-off command allows for all
runs together, so it is left out of the list. ``make eco-corner`` runs it against
the patched model, and ``make signoff`` runs that target among the revision's own
checks. It took 17 s there (commit ``3403505``), and its watchdog allows 5 ms of
simulated time. ``make test-eco-corner`` moves the line seam to 2161 in a scratch
copy of the patched RTL and sees the frame fail (96 checks).

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/millpond_shr_eco.toml --only
design,bench,coverage,mutants --out build/so_eco_func`` at commit ``a28ef05``
passed every check:

=================  ========================  ============
figure             result                    bar
=================  ========================  ============
lines              701 of 701 (100%)         90%
branches           220 of 220 (100%)         90%
mutants, all       27 of 30 caught (90%)     26 of 30
mutants, control   19 of 20 caught (95%)     14 of 20
=================  ========================  ============

The four survivors are the base's, described under Surviving mutants above:
``envelope.sv:51`` (line 50 of the base), ``coarsest_store.sv:16``,
``upsampler.sv:122`` and ``pyramid.sv:401``. Their reasons still hold. The
stage-4 line number that the first one changes now also feeds the line-2160
decode, but the change still reaches only the last beat of a line, whose two
pixels feed no L1 sample, and line 2160 does not read the line store when the
bit is set.

On release 1.7's split-quadrant sign-off run (run 15) the scores are 28 of 30
(93%) and 19 of 20 (95%). The upsampler's line-0 read mutant is caught there,
and the other three survivors are as above.

Only one of the 50 drawn mutants falls in the revision's own logic (the CONTROL
read, caught by ``pix_reset``). We therefore mutated the new logic by hand in a
copy of the patched RTL and ran the split tests, ``wide,tall`` and ``commit`` on
each mutant:

============================================  ===========================================
mutant                                        caught by
============================================  ===========================================
column restart on beat 1919 or 1921           ``split_columns``, ``split_lines``,
                                              ``split_control``
line restart on line 2159 or 2161             ``split_lines``
column restart without the bit                ``split_columns`` (bit clear), ``split_control``
line restart without the bit                  ``split_lines`` (bit clear)
restarts decoded from the working copy        ``split_lines``, ``split_control``
cfg reset keeps the working bit               ``split_control``
read-back bits swapped                        ``split_control``, ``commit``
pix reset keeps the shadow bit                survives, see below
============================================  ===========================================

The base runs ``wide`` and ``tall`` catch neither restart without the bit, since
their scene content makes no difference at the seams. The seam pictures with
the bit clear are needed for that.

Not tested
~~~~~~~~~~

The pix reset's clear of the SPLIT_QUADRANT shadow can't be seen at the ports.
The same reset clears ENABLE, so the video passes through whatever the bit is,
and only a commit sets ENABLE again, which loads the bit from the working copy
in the same clock. The bench clears the bit in its own shadow and checks the
pass-through frame and the frame after the next commit, and the hand mutant that
keeps the bit across the reset survives for this reason. ``split_corner`` is not
part of the sign-off command's bench list and runs only in ``make signoff``.

Chroma-bypass revision
----------------------

The chroma-bypass revision adds CONTROL bit 2, CHROMA_BYPASS. Its model and bench are the base's with the
patches in ``chroma/``, applied by the build to ``build/chroma/src``, and the locked bench in ``tb/`` is
unchanged.

The model's settings gain the bit, loaded from CONTROL bit 2. With ENABLE and the bit both set, Cb and Cr
leave as they came and luma is processed as before. The self-test adds a frame with the bit set and compares
against a copy of the base model: with the bit clear, and with ENABLE clear and the bit set, every output
equals the base's; with both set, luma, positions and every store equal the base's and chroma is the input.
Chroma at 0, 2048 and 4095 with zero and full-scale chroma curves is checked too. The self-test passes with
324,989 checks, and fails 16 of them with the model set to ignore the bit.

The patched bench reads CONTROL through a mask of 0x5 and carries bit 2 into the model's settings. Each
frame records the CONTROL shadow it was sent under, and on every beat the bench checks, apart from the
model, that chroma is the input beat's when both bits are set and that the whole beat is unchanged when
ENABLE is clear. A twin model with the bit inverted shows that each frame really tests the bit. The seven
new runs go in one entry of the sign-off list, as ``+test=chroma_bypass,chroma_disabled,...``:

========================  ===================================================================================
run                       checks
========================  ===================================================================================
``chroma_bypass``         both bits set over scene, full-width, noise and extreme-chroma frames: raw chroma on
                          every beat, luma against the model, latency 28 throughout
``chroma_disabled``       CONTROL = 0x4: every beat passes whole; then 0x5, 0x4 and 0x0 in turn
``chroma_pix_reset``      a pix reset in mid-line: the next frame passes through and CONTROL still reads 5;
                          ENABLE alone committed again processes chroma; commits pending across a reset
``chroma_cfg_reset``      CONTROL reads 0 after a cfg reset; a pending commit is dropped by the reset
``chroma_pending``        writes to CONTROL while a commit is pending set WRITE_WHILE_PENDING and change neither
                          bit, in both directions; a write without a commit changes no frame
``chroma_readback``       nine write and read pairs (0x2 reads 0, 0xFFFFFFFF reads 5); bit 1 written and
                          committed changes nothing
``chroma_frames``         eight commits at consecutive frame starts at the minimum gap (5, 1, 5, 4, 5, 0, 1,
                          5) while beats stream, and commits in mid-frame in both directions
========================  ===================================================================================

Against the base RTL every new run fails, on a beat's chroma or on the CONTROL read-back, and ``commit``
fails where it expects bit 2 to read back. Against the patched RTL all twelve entries pass, in the
simulator and in the sign-off command's bench (chroma-bypass sign-off run 1: throughput 2.000, latency 28
for every beat). Coverage is 100% of lines and branches, and the mutant scores are 90% of all mutants and
95% of control mutants, with the base's four survivors. The one drawn mutant in the revision's own logic
(the CONTROL decode of the working bit inverted) is caught by ``cfg_reset``.

Where a revision lacks bit 2, the ``commit`` run covers it: it writes all ones to CONTROL and expects the
revision's mask back (0x1 in the base and the grade, 0x3 in the split-quadrant revision), so a bit 2 that
took the write would fail it.

Nine hand mutants of the patched RTL were run against the new list. Eight are caught: the shadow taken from
the working copy, the working bit kept by a cfg reset, the bit written while a commit is pending, the bypass
acting without ENABLE, chroma taken 3 clocks early, bit 2 read back in bit 1, bit 2 loaded from bit 1, and
only Cr bypassed.

Not tested
~~~~~~~~~~

As with SPLIT_QUADRANT, the pix reset's clear of the CHROMA_BYPASS shadow can't be seen at the ports. The
same reset clears ENABLE, and only a commit sets ENABLE again, which reloads the bit from the working copy
in the same clock. The hand mutant that keeps the shadow bit across a pix reset survives for this reason.
The cfg reset's clear of the working bit is seen only by the read-back, since the same reset clears ENABLE's
working bit and no frame committed after it can show the difference.

1.25 GHz speed grade
--------------------

The grade has the base's RTL, model and testbench; the testbench is unchanged and locked. Its sign-off
configuration runs the same twelve runs, coverage and mutants with ``pix_clk`` at 800 ps (grade sign-off
run 2, commit ``3ee31e0``): every run passes, throughput is 2.000 pixels a clock and every beat leaves
28 clocks after it arrives, coverage is 100% of lines and branches, and the mutant scores are 90% and 95%
with the same four survivors as the base. The gate-level simulation, the equivalence proof against the
RTL and the own scan shift and four-state reset runs were made on the grade's own netlist and pass. The
frame across both seams belongs to the split-quadrant revision and has no counterpart in the grade.

4K derivative
-------------

The derivative is the base's RTL with ``LINE_PIXELS`` at 3840, under its own top level
``millpond_shr_4k``. The model takes the same limit as a constructor argument, so one model serves both
levels, and its self-test adds a case that checks both limits and runs a 3840 x 17 frame against the frame
reference. The derivative's bench is the base's with ``4k/tb.patch``, applied by ``make 4k-src`` to a copy
under ``build/4k/src``, and the locked bench in ``tb/`` is unchanged. The patch sets the raster limit to
3840 pixels, the ID to 0x4D50344B and the device to ``millpond_shr_4k``, and lets one run take a list of
tests. The base's runs are kept, with ``wide`` at 3840 x 10. The ``raster`` run keeps its 7712-pixel line,
which is still illegal.

========================  ===================================================================================
run                       checks
========================  ===================================================================================
``workload``              three frames of 3840 x 16 at the 4K raster's 280-clock line gap, a commit in frame
                          2: throughput 2.000 pixels a clock, latency 28 for every beat, activity for power
``store_words``           frames of 3840 x 33, 3840 x 17 and 3840 x 11 (scene, fine detail, noise), with
                          small decays, so that every word of every line-store bank and every coarse row word
                          is written and read, against the model beat by beat
``long_line``             3872-pixel lines on lines 3 and 8, a 4128-pixel line, a 7680-pixel first line and
                          a frame of 3872-pixel lines: RASTER_ERROR set, every beat out 28 clocks later, the
                          next 3840-pixel frame matching the model, the flag cleared
``min_gap``               3840-pixel lines at the 32-clock gap, across frame starts too
``mid_line_resets``       pix resets at beat 900 of line 2 and beat 1400 of line 8, and two cfg resets in
                          mid-line (one drops a pending commit, one with a COMMIT waiting through it),
                          recovery frames against the model
``block_id``              ID reads 0x4D50344B after writes, with a commit pending and after both resets
========================  ===================================================================================

The twelve entries of ``4k/design.json`` pass in the sign-off command's bench, 11.7 s of simulation against
its 40 s budget in release 1.7's 4K sign-off run (run 5). ``make 4k-frame`` runs a whole 3840 x 2160 frame
(4.8 million clocks) in the simulator in about 8 s and passes; it runs in ``make signoff``, not in the
sign-off bench, whose budget it exceeds. The wrapper's and the stores' assertions (section Store assertions)
act on every run, and a run fails on any ``$error``.

Coverage is 100% of lines and branches. The mutant scores are 100% of all mutants and 90% of control
mutants (18 of 20) in release 1.7's 4K sign-off run (run 5). One survivor holds bit 2 of the upsampler's
``gap_count`` at 0, which moves the read of word 0 between lines from clock NX/2 + 19 to NX/2 + 11. On a
legal raster that word is written at clock 22 of the line, before either read, and no other access of that
SRAM falls between them, so the holder gives the same word. The other resets the first stage of the commit
acknowledge's receiver to 1. The receiver then reads the acknowledge high in the first ``cfg_clk`` cycle
after a cfg reset, where the stale mark keeps the cfg side from taking any acknowledge, so it changes no
output and no test can catch it. The COMMIT waiting through a cfg reset in mid-line caught it before the
stale mark was added. Both cases are worked out in ``4k/pending``.

Six hand mutants of the derivative's own logic, each changing the output on a legal or an overlong raster,
are caught: the raster limit raised to 3872 (by the frame of 3872-pixel lines alone), the line store's top
write and read address bit, the coarse store's low and high address bit, and a wrong ID. With the
upsampler's envelope capture switched off, the 3840-pixel frames fail from line 1 on (design review,
finding D1).

Not tested
~~~~~~~~~~

The line store shows at the outputs only from line 10 of a frame, because line 9 gives the new coarse row
zero weight, so the recovery frames are 11 lines long. The coarsest store's L3 words beyond the first few
are read at full width only by ``make 4k-frame``, not by the sign-off bench. The own scan shift and
four-state reset benches run on the derivative with ``-DLEVEL_4K``, which selects its top level and ID.

4K square-division revision
---------------------------

The revision's sources are the derivative's copy with the base's RTL patch and the revision's own model and
testbench patches (``4k_split/``), applied by ``make 4k-split-src`` to ``build/4k_split/src``. The base's and
the derivative's patch folders are not touched, and the locked bench in ``tb/`` is unchanged.

The patched model takes SPLIT_QUADRANT from CONTROL bit 1 and works out its seams from its line limit, the
column at half the limit and the line at 9/32 of it. Its self-test checks the seams at limits of 7680, 3840
and 1024 pixels, compares the patched model with the unpatched one (the same beats with the bit clear or
with the seams outside the frame, different beats across a seam), and runs frames across the seams against
the frame reference at 3840 and at 7680 pixels. It passes with 329,705 checks. A model with the line seam
moved by 8 lines fails 11 of them.

The patched bench reads CONTROL through a mask of 0x3 and carries bit 1 into the model, and a twin model
with the bit inverted counts the beats that the bit changes, so that each run is seen to test it. The
revision's list is the derivative's twelve entries with these runs added:

======================  ====================================================================================
run                     checks
======================  ====================================================================================
``split_columns``       1952 x 18, 2048 x 17 and 3840 x 9 across the column seam, 1920 x 10 with the seam
                        outside, and the same frames again with the bit clear
``split_lines``         32 x 1096 frames (narrow, across the line seam) with commits on lines 1020 and 1070
                        that wait for the next frame, and 32 x 1080 with the seam outside
``split_control``       the bit toggled and committed in mid-frame, pass-through, a write while a commit is
                        pending, commits pending across a pix reset
``split_resets``        a pix reset at beat 1000 of a line (past the seam), a cfg reset in mid-frame, and a
                        cfg reset that drops a pending commit which would clear the bit
``split_small``         frames inside both seams with the bit set, four of them random: no beat changes
``split_readback``      bit 1 and the ID read back, bit 2 ignored
``split_workload``      three 3840 x 16 frames at the 280-clock line gap with the bit set
======================  ====================================================================================

All entries pass in the sign-off command's bench (22.5 s of simulation in release 1.7's sign-off run, against
its 40 s budget), at 2.000 pixels a clock with every beat 28 clocks late. ``make 4k-split-frame`` runs a whole
3840 x 2160 frame with the bit set against the model, beside the derivative's whole frame in ``make signoff``,
and passes; with the bit inverted 3,095,726 of its beats would differ. ``make test-4k-split-seam`` moves each
seam in a scratch copy of the patched RTL: the column seam one beat later fails 9,330 checks and the line seam
one line later fails 135.

Coverage is 100% of lines and branches. The mutant scores are 100% of all mutants and 90% of control
mutants (18 of 20) in release 1.7's sign-off run (run 5). The survivors are the derivative's two: bit 2 of
the upsampler's ``gap_count`` held at 0, which moves the read of word 0 between lines within the same clock
slot of its SRAM and never changes an output on a legal raster, and the commit acknowledge receiver's first
stage reset to 1, which the stale mark hides. SPLIT_QUADRANT moves no store access and no part of the
commit handshake, so both cases are the derivative's, worked out in ``4k_split/pending``. The
``gap_count`` mutant passes every run of the revision's list, its whole frame and the derivative's.

Hand mutants of the new logic are caught: the column restart without the bit (``split_columns`` and
``split_control``), the line restart without the bit (``split_lines``), a cfg reset that keeps the working
bit (``split_resets``), the read-back bits swapped, and bit 1 loaded from write bit 0. A model that skips
the column restart on line 1080 alone fails the whole frame in 1,037,111 checks.

Not tested
~~~~~~~~~~

As in the base's split-quadrant revision, a pix reset that keeps the bit's shadow survives: the same reset
clears ENABLE, so the output passes through, and the next commit reloads the bit from its working copy.
The whole frame runs only with the seams at their own place; moved seams are tried on short frames.
