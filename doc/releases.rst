MILLPOND-SHR release notes
==========================

Every release is one commit from which the layouts are built and judged again on a fresh clone with an
empty ``build/`` folder. From release 1.2 on that is one command, ``make signoff
SIGNOFF_FLAGS=--release``, which builds every layout, runs the sign-off command with the release bars on
each and then runs every own check. Releases 1.0 and 1.1 ran ``make signoff`` first and the release bars
afterwards on the same clone. The runs below are numbered per configuration, as in the record of whole
sign-off runs under ``runs/``, which holds their report lines and figures.

=======  ===========  ====================================================  ======================  ================
release  commit       layouts                                               sign-off runs           ``make signoff``
=======  ===========  ====================================================  ======================  ================
1.7      ``4f53017``  base, split-quadrant, chroma-bypass, grade, 4K,       19, 15, 9, 13, 5, 5     by steps, see
                      4K square-division (new, from ``467ae83``; split-                             below
                      quadrant and chroma-bypass open)
1.6      ``a3071f2``  base, split-quadrant, chroma-bypass, grade, 4K,       17, 14, 8, 12, 4, 4     2 h 43 min 15 s
                      4K square-division (those of release 1.5)
1.5      ``7952e54``  base, split-quadrant, chroma-bypass, grade, 4K,       16, 13, 7, 11, 3, 3     2 h 13 min 24 s
                      4K square-division
1.4      ``2c0b92e``  base, split-quadrant, chroma-bypass, grade, 4K        15, 12, 6, 10, 2        2 h 8 min 56 s
1.3      ``c2aa162``  base, split-quadrant, chroma-bypass, grade            14, 11, 5, 9            69 min 40 s and
                                                                                                    21 min 21 s
1.2      ``9377354``  base, split-quadrant, chroma-bypass, grade            11, 8, 2, 6             81 min 37 s
1.1      ``752b299``  base, split-quadrant, grade                           9, 6, 4                 68 min 34 s
1.0      ``2d78285``  base, split-quadrant                                  7, 4                    46 min 42 s
=======  ===========  ====================================================  ======================  ================

Every run in the table ended in SIGNOFF PASS with the release bars, with no check left out and no pending
item, except release 1.7's split-quadrant run 15 and chroma-bypass run 9, which failed on the sign-off
command's equivalence alone. The runs are listed in the order of the layouts, so release 1.7's base run is
run 19 and its 4K square-division run is run 5.

Release 1.7
-----------

Release 1.7 mends the commit crossing at a reset of one domain (commit crossing record under ``runs/``). A
commit pending across a pix reset is now carried out by a frame in the first cycle after it, a cfg reset
with ``pix_clk`` stopped no longer leaves COMMIT at 1, and the pix side sees no commit request while
``cfg_rst_n`` is low, whether or not ``cfg_clk`` runs. The SRAM and store assertions now fail on an unknown
request after reset. The testbench gains four tests, and the specification and interface give the exact
edges of the commit, the resets and the raster error flag.

The RTL of every layout changed, so the base, the grade and the 4K derivative were laid out again from
synthesis with the same flow, and the split-quadrant ECO and both metal-only changes were made again on
them by their own scripts. Their start digests and spare tables were written again. The base's setup at SS
rose from +12.9 to +25.4 ps, the grade's from +13.8 to +22.4 ps, and the derivative's fell from +25.9 to
+12.4 ps. The pins are those of the pin tables and did not move. The timing views, netlists, SPEF and GDS
of all six layouts are new.

``make signoff`` was not run as one command. On a fresh clone of ``467ae83``, with an empty ``build`` folder,
the layouts were built by their make targets and came out byte for byte those of the development builds,
and every own check of ``make signoff`` passed. The six sign-off runs with the release bars then ran one at
a time as the record commits ``58a40ee`` and ``4f53017`` came in. The base, the grade, the derivative and
its square-division revision gave SIGNOFF PASS. The split-quadrant and chroma-bypass revisions passed every
check but the sign-off command's equivalence, which leaves bit 15 of one and two upsampler window registers
undecided at its fixed conflict limit. Both are listed in ``signoff/pending`` as limits of the command, with
each revision's own equivalence proof standing in, and stay open: run again without the release bars
(split-quadrant run 16, chroma-bypass run 10), both gave SIGNOFF OPEN (record of whole sign-off runs,
section "Release 1.7"). CI passed all fifteen steps in 5 min 20 s on a fresh clone of ``92ca308``.

Release 1.6 stays buildable from its commit, with the layouts of release 1.5.

Release 1.6
-----------

Release 1.6 keeps release 1.5's six layouts byte for byte and adds what the base respin left behind. The
respin tried four sets of settings on the base's level to win back the setup margin, hold cells and clock
arrival that release 1.3 gave up (base respin record). The best took the base's setup at SS from +12.9 ps
to +50.7 ps, but no attempt met every target together, so the base, the grade and both base revisions
stay those of release 1.5. The attempts stay as trial settings (``make respin-route RESPIN=a4``). The
release also brings these changes:

- the routed base and the square-division revision's routed layout are held against release 1.5 digests
  in ``make signoff``, and both base revisions stop before their change if the rebuilt base differs,
- the derivative's coarse store asserts that both banks of a pair are never read in one clock,
- the split-quadrant and chroma-bypass testbenches draw each test of a list as they draw it alone,
- the extra rerouted net of the square-division change is traced, and the design review's
  square-division rows are now V1 to V3.

Pins, timing views, netlists and layouts did not change.
``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone built and judged all six layouts in one pass in
2 h 43 min 15 s, with a CI run and a views build beside it for its first 20 minutes. Every own check
passed, the six routed DEFs are byte for byte those of release 1.5, and every record check passed against
release 1.5's rows. CI passed all 15 steps in 8 min 0 s on a fresh clone of the same commit. The build
took 23 GB of disk.

Release 1.5 stays buildable from its commit, and its six layouts are those of release 1.6.

Release 1.5
-----------

Release 1.5 adds the 4K derivative's square-division revision (``millpond_shr_4k_split``), which adds
CONTROL bit 1 to the derivative with seams at column 1920 and line 1080. It is made in metal and vias
alone from 34 of the derivative's spare cells, with 0 cells added, removed, resized or moved and 79 nets
rerouted. The change starts from the derivative's release 1.4 layout, which the build checks against a
committed digest of it (634,268 objects), and the derivative is now built from its release 1.4 pin table.
The RTL is the split-quadrant revision's patch, whose seams now follow ``LINE_PIXELS``. The base's, the
split-quadrant revision's, the chroma-bypass revision's and the derivative's netlists and routed layouts
stay byte for byte those of release 1.4. Each store now also asserts its one-access rule (design review,
finding E2). The plan is in the specification and the layout flow note (sections "4K square-division
revision"), the design review (V and T rows) and the 4K square-division change record under ``runs/``.

Before the release, the revision's own sign-off run with ``--record`` passed (4K square-division run 2, on
the change of commit ``cf35f1c``) with +26.0 ps of setup, +6.7 ps of hold and 49.2 mW. ``make signoff
SIGNOFF_FLAGS=--release`` on a fresh clone then built and judged all six layouts in one pass in 2 h 13 min
24 s, every own check passing and all six routed layouts byte for byte those of the development builds.
The build took 22 GB of disk. CI passed all 15 steps in 5 min 24 s on a fresh clone of ``51a156b``, five
commits before the release, and in 4 min 41 s on ``b02b368``, after the release was recorded.

Release 1.5 stays buildable from its commit.

Release 1.4
-----------

Release 1.4 adds the 4K derivative (``millpond_shr_4k``) for a 4K camera head at 240 frames/s: lines of at
most 3840 pixels, eight SRAMs instead of fifteen, its own ID and a smaller outline (38,848 um2 against
58,652 um2), at the base's clock, throughput and latency. The RTL takes the longest line and the ID as
parameters with the base's values as defaults, so the base's and the grade's synthesized netlists and
routed layouts stay byte for byte those of release 1.3. The derivative is laid out by the same scripts,
read through a table of levels (``flow/levels.tcl``). Its first sign-off run with ``--record`` passed (4K
run 1, on the inputs of commit ``01e6032``) with +25.9 ps of setup, +6.7 ps of hold and 49.2 mW against a
goal of 53 mW. The plan is in the specification and the layout flow note (sections "4K derivative"), the
design review (D and E rows) and the 4K derivative record under ``runs/``.

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone built and judged all five layouts in one pass in
2 h 8 min 56 s, every own check passing and all five routed layouts byte for byte those of the development
runs. The build took 19 GB of disk. CI passed all 14 steps in 4 min 34 s on a fresh clone of ``a36e1ea``,
two commits before the release.

Release 1.4 stays buildable from its commit, and its five layouts rebuild byte for byte. Its checkout fails
the sign-off command's lock check alone, because the locked limits gained the square-division revision's
limits file after it.

Release 1.3
-----------

Release 1.3 gates the clock of every SRAM and of every SRAM's read-data holder, so that the macros are
clocked only in the clocks that carry a read or a write. On the sustained workload the base's power went
from 115.7 to 68.2 mW (goal 74 mW) and the grade's from 122.1 to 72.2 mW (goal 78 mW). Ports, pins,
registers, the output stream and the 28-clock latency are those of release 1.2. The base was laid out
again, and its setup margin at SS fell from +25.3 to +12.9 ps (worst-path record). The plan is in the
specification (sections "Power" and "Store schedule"), the layout flow note (section "SRAM clock gates")
and the design review (P and Q rows), and the figures are in the SRAM clock gating record under ``runs/``.

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone built and judged the base and both revisions in
69 min 40 s. Its grade stage stopped on a full disk. In the same clone, once room was made, the grade was
built and judged again with the release bars in 21 min 21 s (grade run 9). Every own check passed, and all
four layouts are byte for byte those of the development runs. CI passed all ten steps in 4 min 15 s on a
fresh clone of ``8e031ed``, a later commit on the way to release 1.4.

Release 1.3 stays buildable from its commit. Its checkout fails the sign-off command's lock check alone,
because the locked limits gained the derivative's limits files after it.

Release 1.2
-----------

Release 1.2 adds 54 islands of spare cells (887 cells) to the base and to the grade, and the chroma-bypass
revision, which adds CONTROL.CHROMA_BYPASS. The revision is made from the routed base in metal and vias
alone by rewiring 12 of the spares, so it drops in for the base. The spares are planned in the layout flow
note (section "Spare cells") and recorded in the spare cells record, and the change is in the
chroma-bypass change record under ``runs/``. With the spares the base's setup at SS went from +31.2 to
+25.3 ps, and its power on the workload was 115.7 mW.

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone built and judged all four layouts in one pass in
81 min 37 s. Every own check passed, and the four routed DEFs are byte for byte those of the development
runs. CI passed all ten steps in 4 min 14 s on a fresh clone of ``68a2558``, the commit before the
release.

Release 1.2 stays buildable from its commit. Its checkout fails the sign-off command's lock check alone,
because the locked limits gained the workload power goal and the derivative's limits after it.

Release 1.1
-----------

Release 1.1 adds the 1.25 GHz speed grade: the base revision's RTL, outline, pins and latency, laid out
again with ``pix_clk`` at 800 ps (1.25 GHz speed grade record under ``runs/``). Both revisions' RTL,
layouts and figures are those of release 1.0. The grade passed with +14.3 ps of setup at SS and +9.0 ps of
hold at FF.

``make signoff`` on a fresh clone built the three layouts and ran their own checks in 68 min 34 s, every
sign-off run passing and every record check giving the development runs' figures (base run 8,
split-quadrant run 5, grade run 3). The release bars then passed on each of the same layouts (base run 9,
split-quadrant run 6, grade run 4). CI passed all nine steps in 4 min 3 s on a fresh clone of the release
commit.

Release 1.1 stays buildable from its commit. Its checkout fails the sign-off command's lock check alone,
because the locked limits gained the chroma-bypass revision's file and later files after it.

Release 1.0
-----------

Release 1.0 is the base revision and the split-quadrant revision, which adds CONTROL.SPLIT_QUADRANT for
4x4K square-division output and is made from the routed base by a scripted ECO of 30 cells, with no base
cell moved (split-quadrant ECO record under ``runs/``). The base passed with +31.2 ps of setup at SS,
+5.6 ps of hold at FF, 115.8 mW on the workload and 1.48% of static IR drop.

``make signoff`` on a fresh clone built both layouts and ran their own checks in 46 min 42 s (base run 6,
split-quadrant run 3), both record checks passing. The release bars then passed on the same layouts (base
run 7 in 17 min 32 s and split-quadrant run 4 in 18 min 38 s). CI passed in 3 min 24 s on a fresh clone of
``290a7b4``, the commit that recorded the release.

Release 1.0 stays buildable from its commit. Its checkout fails the sign-off command's lock check alone,
because the locked limits gained the grade's and later layouts' files after it.
