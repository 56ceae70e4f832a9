MILLPOND-SHR verification
=========================

We check the block with one self-checking testbench, ``tb/millpond_tb.sv``,
which drives the top level through its ports only. Every beat that leaves is
compared with the reference model (``model/millpond_model_pkg.sv``), and in
every ``pix_clk`` cycle the bench also checks ``m_axis_tvalid``, the latency of
28 clocks and the beat's ``tuser`` and ``tlast``. The register port is checked
on every transfer, and sticky STATUS flags are read back once the last event
has crossed. Idle clocks carry junk ``tdata``, ``tuser`` and ``tlast``, which
the block must ignore.

A run is chosen with ``+test=NAME`` (and ``+seed=N`` for the random test). The
sign-off command builds the bench in Verilator and runs it once for each entry
of ``design.json``. The last line of a run is ``BENCH PASS`` or ``BENCH FAIL``,
and a watchdog ends a run that has not finished after 2 ms of simulated time.
The twelve runs take about 8 s together, against a limit of 40 s.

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
                           the reset.
``+test=cfg_reset``        A cfg reset in mid-traffic with a pending commit, a sticky flag and
                           a write that waits through the reset.
``+test=resets``           Both resets at their minimum length from power-up, then pix, cfg
                           and both resets at 40 offsets around a COMMIT request. A frame that
                           a reset meets may match any of up to three candidate settings.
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

Surviving mutants
-----------------

Four mutants of the sign-off mutant check survive the bench. For each, we went
through the specification for an input that changes an output which the
specification defines, and found none. The reasons follow. We also ran each
mutant next to the unchanged RTL on the same legal traffic (random sizes up to
7680 pixels, frames of up to 150 lines with L3 winning the merge, junk in idle
clocks) and compared every output in every cycle, with no difference.

``rtl/envelope.sv:50``, ``line_stage[4]`` loads ``line_stage[2]``.
  Stages 4 to 8 of the envelope unit then carry the line number of the beat one
  clock younger. This differs only for the last beat of a line, when the next
  clock already belongs to another line or is an idle clock with ``tuser`` set.
  The last beat holds pixels ``NX - 2`` and ``NX - 1``. Envelopes spread only to
  the right and downwards, so the change stays in those two columns and never
  reaches an L1 sample at ``x = 8i``, which is all that the pixel path sees of the
  full-resolution envelopes. The pyramid samples beats ``4i``, and the last beat
  of a legal line is never one of them.

``rtl/coarsest_store.sv:16``, the colliding read is no longer dropped.
  Only an illegal raster brings a read and a write of the coarsest SRAM into one
  clock, and the changed read data then feed only that frame, whose content is
  unspecified. Every coarsest word that a legal frame uses is written on its own
  line 0 and read again before use. ``+test=raster`` now makes the two accesses
  meet (line 0 ends on L1 sample 4 and seven 1-beat lines follow with no gap), and
  the ``sram_256x128`` assertion fails on this mutant in RTL simulation. The
  mutant check simulates the design without its assertions, so there the mutant
  stays.

``rtl/upsampler.sv:122``, coarse rows are also read on line 0.
  On line 0 the upsampler then reads pair 1. The window registers load only
  outside line 0, and line 0's sums are forced to zero. The pyramid writes only
  pair 0 on line 0, so no read meets a write, and every word that a later line
  uses is read again in that line or in the gap before it. These are reads that
  no output uses.

``rtl/pyramid.sv:401``, the L3 word index loads in every clock but the L3 step.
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

Other checks
------------

Besides the sign-off command's own checks, the project runs the reference
model's self-test (``make model``), a scan shift through all ten chains of the
laid-out netlist (``make scan-sim``), a four-state run that finds no unknown
control output after reset (``make xcheck``), the SLVT share and the clock skew
and insertion at every corner and mode (``make check-vt``, ``make
check-clocks``) and the floorplan and scan targets (``make check-floorplan``).
``make test-own-checks`` shows each of them failing on a damaged input.
