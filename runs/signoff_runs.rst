Whole sign-off runs
===================

Runs 1 and 2 read the routed DEF of the 372.82 x 151.20 um core and its GDS, at commit ``bc94202`` and
then ``cd8f4f5``. Later runs name their commit in their section.

Run 1: shared names in the netlist
----------------------------------

Every check that reads the written netlist (rtl, structure, crossings, equiv, gatesim, power, ir,
parasitics) stopped on the same line::

    ERROR: Cannot add cell `\sram_clock_branch_0' because a signal with the same name was already
    created at .../layout/final.v:11061

The SRAM clock branch of the clock-tree stage gave each new buffer and its output net the same name.
A database allows that, Verilog does not. The nets now end in ``_clock``. The layout, timing and decks
passed in the same run (slack 36 of 36, drc 3 of 3, lvs 7 of 7, routing 6 of 6). This run also overlapped
with a second sign-off run writing to the same folder, so its other figures are not used.

Run 2
-----

With the names fixed, 28 of 30 applicable checks passed. Two failed::

    FAIL  crossings    1 of 2 items passed
        fail unlisted/func: 1787 crossings with no [[crossing]] entry
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.9967 % (at most 3), 28 mV at clkbuf_leaf_167_pix_clk (319.734, 6.21)
        fail drop/VSS: 9.2997 % (at most 3), 65.1 mV at sram_clock_leaf_1 (28.242, 151.74)

The crossings were real and as designed, only not yet listed: the four handshake synchronizers, the two
reset pins and the working-to-shadow loads, which are qualified by the synchronized commit request.
``signoff/millpond_shr.toml`` now lists them, and a crossings-only run passed (6 of 6). The IR drop is a
fault of the grid and is the next work (``signoff/pending``).

======================== ============== ==============
figure                   run 2          limit
======================== ============== ==============
setup slack, SS          +18.1 ps       0
hold slack, FF           +3.8 ps        0
clock skew               25.5 ps
clock slew               32 ps          60 ps
utilization              53.98%         54%
router violations        0              0
DRC violations           0              0
power (workload)         115.8 mW
IR drop VDD / VSS        4.00% / 9.30%  3%
line and branch coverage 100% / 100%    90%
mutants caught           90% / 95%      85% / 70%
======================== ============== ==============

Run 3
-----

After the crossings were listed and the power grid was rebuilt (Power grid and bumps for static IR drop), the whole run passed::

    PASS  ir           2 of 2 items passed, 1061 s
            note: static, with ideal supplies: VDD at the 480 points of power.sources; VSS at the 420 points
    SIGNOFF PASS millpond_shr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================== ============== ==============
figure                   run 2          run 3
======================== ============== ==============
setup slack, SS          +18.1 ps       +31.2 ps
hold slack, FF           +3.8 ps        +5.6 ps
clock skew               25.5 ps        25.3 ps
IR drop, worst rail      9.30%          1.48%
utilization              53.98%         54.00%
router, DRC violations   0, 0           0, 0
verdict                  FAIL           PASS
======================== ============== ==============

The run was recorded into ``runs/signoff.csv`` with ``--record``. Antennas are not judged, since the kit has
no antenna rules. Figures on paths through the SRAMs, and the IR drop, rest on the SRAM's typical-only view
and on 2.5 mW for each SRAM.

Run 4: make signoff from a clean clone
--------------------------------------

``make signoff`` ran in a fresh clone of commit ``cac4851``: synthesis, every layout stage to GDS, the
sign-off command and the project's own checks, in 19 min 50 s::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS millpond_shr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS check-vt: build/flow/9_route.odb
    PASS check-clocks: build/flow/9_route.odb
    PASS scan-sim: build/checks/scan_sim.log
    PASS xcheck: build/checks/xcheck.log
    PASS signoff: the command and every own check

The rebuilt layout gave the same figures as run 3 (the record check compares them with
``runs/signoff.csv``). The lock check had nothing to compare in that clone, which has no locked copy beside
it; run 3 passed it.

Run 5: the die-area goal
------------------------

The locked limits gained a goal of at most 58,700 um2 of die area, the outline that 54% utilization gave at
RTL freeze. The whole run on the unchanged base layout, with the new limits that commit ``4c22d05`` holds,
passed with ``--record`` in 23 min 20 s. Every figure equalled run 3's, so ``runs/signoff.csv`` kept its
content::

    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS millpond_shr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The die is 377.14 x 155.52 um, 58,652 um2.

Split-quadrant runs 1 and 2
---------------------------

The revision's configuration (``signoff/millpond_shr_eco.toml``) includes its own locked limits, the same
as the base's, and adds the ECO's goals: at most 150 cells added and 300 moved, and a latency of exactly 28
clocks. Its ``[frozen]`` entry starts from the routed base and keeps placement, clock tree, pins and
outline, with the two new flops listed as the tree's only new sinks.

Run 1 (commit ``787a947``, bench of ``a28ef05``) passed every check but one, because ``runs/signoff.csv``
had no row for the revision yet::

    PASS  frozen       5 of 5 items passed, 353 s
    PASS  goals        10 of 10 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for millpond_shr_eco: run once with --record, and commit it
    SIGNOFF FAIL millpond_shr_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Run 2 (commit ``ed17cbe``) is the same run with ``--record``:

::

    PASS  frozen       5 of 5 items passed, 416 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS millpond_shr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It took 25 min 40 s beside a CI run.

============================  ==============  ==============
figure                        base, run 5     revision, run 2
============================  ==============  ==============
setup slack, func SS          +31.2 ps        +31.2 ps
hold slack, FF, both modes    +5.6 ps         +5.7 ps
cells added / moved           n/a             30 / 0
nets rerouted                 n/a             85
IR drop, worst rail           1.48%           1.48%
power, workload               115.8 mW        115.8 mW
utilization                   54.00%          54.00%
router, DRC violations        0, 0            0, 0
verdict                       PASS            PASS
============================  ==============  ==============

1.25 GHz grade runs 1 and 2
---------------------------

The grade's configuration (``signoff/millpond_shr_1250.toml``) includes its own locked limits, with
``pix_clk`` at 800 ps and 2.63 mW per SRAM, and the settings shared with the base. Run 1 (commit
``b499fca``, with ``--record``) judged the grade's first layout, whose pins the pin placer had placed anew,
and passed in 18 min 28 s::

    SIGNOFF PASS millpond_shr_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run 2 (commit ``3ee31e0``, with ``--record``) judged round 2, which keeps the base's pins, and passed in
19 min 36 s::

    SIGNOFF PASS millpond_shr_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The configuration gained its ``[frozen]`` table (ports, pins and outline against the routed base) after
run 2, at ``5e6d50c``. A run of that check alone on round 2's layout passed (3 of 3 items).

==============================  ===============  ===============
figure                          run 1            run 2
==============================  ===============  ===============
setup slack, func SS            +19.3 ps         +14.3 ps
hold slack, FF, both modes      +9.1 ps          +9.0 ps
latency, every beat             28 clocks        28 clocks
IR drop, worst rail (VSS)       1.54%            1.43%
power, workload                 122.3 mW         121.9 mW
die area                        58,652 um2       58,652 um2
router, DRC violations          0, 0             0, 0
pins as the base's              no (163 moved)   yes
==============================  ===============  ===============

Release 1.0
-----------

Release 1.0 is commit ``2d78285``. It was cloned afresh beside the project, so that the lock check had the
locked limits to compare, with an empty ``build/`` folder, and ``make signoff`` rebuilt both revisions from
it in 46 min 42 s: synthesis and every layout stage of the base, the base's sign-off run (run 6), the own
checks of the base, the ECO on the rebuilt base, the revision's sign-off run (split-quadrant run 3) and the
revision's own checks::

    SIGNOFF PASS millpond_shr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    pass utilization 54.0% routed, about 54.0% once routed (cells 9370 um2, macros 21067 um2)
    floorplan check: all targets met
    SIGNOFF PASS millpond_shr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS eco-equiv: equivalent to the RTL in 25 s
    PASS eco-corner: build/eco/checks/corner.log
    PASS signoff: both revisions, the command and every own check

Both record checks passed, so the rebuilt layouts gave the figures of run 5 and split-quadrant run 2, and
every figure in the table below is in fact the same.

The release bars were then run on the rebuilt layouts of the same clone, ``signoff run ... --release``,
one configuration at a time (base run 7 and split-quadrant run 4)::

    SIGNOFF PASS millpond_shr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS millpond_shr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

==============================  ===============  ===============
figure                          base, run 7      revision, run 4
==============================  ===============  ===============
setup slack, func SS            +31.2 ps         +31.2 ps
hold slack, FF, both modes      +5.6 ps          +5.7 ps
latency, every beat             28 clocks        28 clocks
cells added / moved / removed   n/a              30 / 0 / 0
nets rerouted                   n/a              85
IR drop, worst rail             1.48%            1.48%
power, workload                 115.8 mW         115.8 mW
die area                        58,652 um2       58,652 um2
router, DRC violations          0, 0             0, 0
verdict with --release          PASS             PASS
==============================  ===============  ===============

The release runs took 17 min 32 s (base) and 18 min 38 s (revision). Both reports give release true,
verdict PASS and no check left out.

Release 1.1
-----------

Release 1.1 is commit ``752b299``. It adds the 1.25 GHz grade beside both revisions, whose RTL, layouts
and figures are unchanged. It was cloned afresh beside the project with an empty ``build/`` folder, and
``make signoff`` rebuilt all three from it in 68 min 34 s: the base through GDS and its sign-off run (run
8), the base's own checks, the ECO and the revision's sign-off run (split-quadrant run 5) and own checks,
then the grade through GDS, its sign-off run (grade run 3) and its own checks with the pin comparison::

    SIGNOFF PASS millpond_shr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    pass utilization 54.0% routed, about 54.0% once routed (cells 9370 um2, macros 21067 um2)
    SIGNOFF PASS millpond_shr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS eco-equiv: equivalent to the RTL in 25 s
    PASS eco-corner: build/eco/checks/corner.log
    SIGNOFF PASS millpond_shr_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    pass utilization 54.0% routed, about 54.0% once routed (cells 9398 um2, macros 21067 um2)
    PASS pins: all 205 pins on the same layer and box in build/flow/9_route.def and build/grade_1250/flow/9_route.def
    PASS signoff: both revisions and the 1.25 GHz grade, the command and every own check

All three record checks passed (21 of 21 figures each), so the rebuilt layouts gave the figures of base
run 5, split-quadrant run 2 and grade run 2. The grade's run now includes its ``[frozen]`` table, which
passed. The own clock checks gave the same rows as in release 1.0 for both revisions and as on round 2's
layout for the grade.

The release bars were then run on the rebuilt layouts of the same clone, ``signoff run ... --release``,
one configuration at a time (base run 9, split-quadrant run 6, grade run 4)::

    SIGNOFF PASS millpond_shr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS millpond_shr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS millpond_shr_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

==============================  ===============  ===============  ===============
figure                          base, run 9      revision, run 6  grade, run 4
==============================  ===============  ===============  ===============
pix_clk period                  841.7 ps         841.7 ps         800 ps
setup slack, func SS            +31.2 ps         +31.2 ps         +14.3 ps
hold slack, FF, both modes      +5.6 ps          +5.7 ps          +9.0 ps
latency, every beat             28 clocks        28 clocks        28 clocks
cells added / moved / removed   n/a              30 / 0 / 0       n/a
IR drop, worst rail             1.48%            1.48%            1.43%
power, workload                 115.8 mW         115.8 mW         121.9 mW
die area                        58,652 um2       58,652 um2       58,652 um2
router, DRC violations          0, 0             0, 0             0, 0
verdict with --release          PASS             PASS             PASS
==============================  ===============  ===============  ===============

The release runs took 21 min 14 s (base), 23 min 40 s (revision) and 20 min 53 s (grade). Each report gives
release true, verdict PASS and no check left out.

Spare cells and the chroma-bypass revision
------------------------------------------

With the spare cells in the base, every configuration was judged again by a whole run with ``--record``,
one at a time, on the inputs of commit ``ea8249e``: base run 10, split-quadrant run 7, the chroma-bypass
revision's first run and grade run 5. The chroma-bypass configuration (``signoff/millpond_shr_chroma.toml``)
includes its locked limits, which equal the base's, the shared settings and the bumps. Its ``[frozen]``
table starts from the routed base and keeps ``base_layers``, ``clock_tree``, ``pins`` and ``outline``, its
netlist is proved against the resynthesized patched RTL, and its crossing entry names the two spare flops.
No ``[[allow]]`` entry was needed: the structure check reported neither the spares' tied inputs nor their
unloaded outputs, and equivalence and crossings took the unused spare flops without help::

    SIGNOFF PASS millpond_shr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS millpond_shr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS millpond_shr_chroma: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS millpond_shr_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable in runs that write the record.

==============================  ===============  ===============  ===============  ===============
figure                          base, run 10     split, run 7     chroma, run 1    grade, run 5
==============================  ===============  ===============  ===============  ===============
setup slack, func SS            +25.3 ps         +25.3 ps         +25.3 ps         +14.7 ps
hold slack, FF, both modes      +7.5 ps          +7.6 ps          +7.3 ps          +8.9 ps
latency, every beat             28 clocks        28 clocks        28 clocks        28 clocks
cells added / moved / removed   n/a              31 / 0 / 0       0 / 0 / 0        n/a
nets rerouted                   n/a              90               34               n/a
IR drop, VSS / VDD              1.48 / 1.27%     1.48 / 1.27%     1.48 / 1.27%     1.55 / 1.48%
power, workload                 115.7 mW         115.8 mW         115.7 mW         122.1 mW
die area                        58,652 um2       58,652 um2       58,652 um2       58,652 um2
router, DRC violations          0, 0             0, 0             0, 0             0, 0
==============================  ===============  ===============  ===============  ===============

The runs took about 23 min (base, beside the chroma-bypass revision's build), 21 min, 19 min and
18 min.

Release 1.2
-----------

Release 1.2 is commit ``9377354``. ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of it, its
build folder empty, rebuilt all four layouts from the committed files and judged each with the release bars
(base run 11, split-quadrant run 8, chroma-bypass run 2, grade run 6), followed by every own check, in
81 min 37 s::

    SIGNOFF PASS millpond_shr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS millpond_shr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS eco-equiv: equivalent to the RTL in 23 s
    PASS eco-corner: build/eco/checks/corner.log
    SIGNOFF PASS millpond_shr_chroma: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS chroma-equiv: equivalent to the RTL in 59 s
    SIGNOFF PASS millpond_shr_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS pins: all 205 pins on the same layer and box in build/flow/9_route.def and build/grade_1250/flow/9_route.def
    PASS signoff: three revisions and the 1.25 GHz grade, the command and every own check

Each report gives release true, verdict PASS and no check left out, and each record check passed against
the rows that base run 10, split-quadrant run 7, chroma-bypass run 1 and grade run 5 wrote. The four routed
DEFs are byte for byte those of the development runs. The own checks on every layout passed: Vt, clocks,
floorplan, scan and spares (with the 12 used spares listed for the chroma-bypass revision), scan shift
through every chain and the four-state reset run, and the equivalence proofs of both revisions.

==============================  ===============  ===============  ===============  ===============
figure                          base, run 11     split, run 8     chroma, run 2    grade, run 6
==============================  ===============  ===============  ===============  ===============
setup slack, func SS            +25.3 ps         +25.3 ps         +25.3 ps         +14.7 ps
hold slack, FF, both modes      +7.5 ps          +7.6 ps          +7.3 ps          +8.9 ps
latency, every beat             28 clocks        28 clocks        28 clocks        28 clocks
power, workload                 115.7 mW         115.8 mW         115.7 mW         122.1 mW
record check                    pass             pass             pass             pass
verdict with --release          PASS             PASS             PASS             PASS
==============================  ===============  ===============  ===============  ===============

With the release bars in ``make signoff`` itself, the clone's runs are the release runs, so no second pass
of the four configurations was made.

SRAM clock gating
-----------------

With the SRAM clock gates, every configuration was judged again by whole runs with ``--record``, one at a
time. The first gated base (base run 12) passed every check but ``record``, whose figures had moved, and
its revisions showed what the rebuilt base still lacked: split-quadrant run 9 left one product bit
undecided in equivalence, chroma-bypass run 3 missed hold in shift mode by 2.7 ps on the spare shadow,
whose shift constraints lacked its crossing exceptions, and grade run 7 found 173 of the base's 205 pins
moved. The own checks then failed the base on one envelope bin (65.8%) and on a register 48 um from an
island, and the grade on its pix_clk skew (40.9 ps against 40 ps). Each fix is in the power record, the
split-quadrant record and the chroma-bypass record under ``runs/``. Three base runs were stopped when the
base changed under them and are not counted.

The final runs, on the inputs of commit ``9601b0f``: base run 13, split-quadrant run 10, chroma-bypass run
4 and grade run 8::

    SIGNOFF PASS millpond_shr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS millpond_shr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS millpond_shr_chroma: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS millpond_shr_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==============================  ===============  ===============  ===============  ===============
figure                          base, run 13     split, run 10    chroma, run 4    grade, run 8
==============================  ===============  ===============  ===============  ===============
setup slack, func SS            +12.9 ps         +12.9 ps         +12.9 ps         +13.8 ps
hold slack, FF, both modes      +8.9 ps          +8.9 ps          +8.9 ps          +8.3 ps
latency, every beat             28 clocks        28 clocks        28 clocks        28 clocks
cells added / moved / removed   n/a              31 / 0 / 0       0 / 0 / 0        n/a
nets rerouted                   n/a              88               31               n/a
IR drop, VDD / VSS              0.80 / 0.72%     0.80 / 0.72%     0.82 / 0.77%
power, workload (goal)          68.2 mW (74)     68.2 mW (74)     68.2 mW (74)     72.2 mW (78)
die area                        58,652 um2       58,652 um2       58,652 um2       58,652 um2
router, DRC violations          0, 0             0, 0             0, 0             0, 0
==============================  ===============  ===============  ===============  ===============

Release 1.3
-----------

Release 1.3 is commit ``c2aa162``. On a fresh clone of it beside the project (``/work/release13``, its
``build`` a new empty folder), ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the base and both revisions
from the committed files, judged each with the release bars and ran their own checks, in 69 min 40 s. The
runs are base run 14, split-quadrant run 11 and chroma-bypass run 5::

    SIGNOFF PASS millpond_shr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS millpond_shr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS millpond_shr_chroma: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each record check passed against the rows that the development runs wrote (base run 13, split-quadrant run
10, chroma-bypass run 4), and the three routed DEFs are byte for byte those of the development runs. The
own checks on the three layouts passed: Vt, clocks with the SRAM leads, floorplan and spares (with the 12
used spares listed and the spare table checked against the base), scan shift through every chain, the
four-state reset run, both equivalence proofs and the frame across both seams.

The grade's layout then stopped in its routed stage on a full disk (``No space left on device`` while
writing the database), so its sign-off run and own checks in that ``make signoff`` failed with it. Older
release builds were removed from the disk to make room, and in the same clone ``make grade-gds``, ``signoff run
signoff/millpond_shr_1250.toml --release`` (grade run 9) and the grade's own checks ran again, in
21 min 21 s::

    SIGNOFF PASS millpond_shr_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its record check passed against grade run 8's rows, its routed DEF is byte for byte that of run 8, and
its own checks passed: Vt, clocks with the SRAM leads, floorplan and spares, scan shift, the four-state
reset run and the pins against the base's. No pending item was listed. CI (``bash .ci/run``) on a fresh clone of commit ``8e031ed``,
with an empty HOME and the release run beside it, passed all ten steps in 4 min 15 s.

4K derivative run 1
-------------------

The derivative's configuration (``signoff/millpond_shr_4k.toml``) includes its locked limits, the shared
settings, its own crossings (the names carry the top level's ``u_core``) and its own supply bumps, written
from its floorplan. Run 1, with ``--record``, judged the layout built from the inputs of commit
``01e6032`` and passed in about 17 minutes::

    SIGNOFF PASS millpond_shr_4k: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two partial runs on the same layout had passed before it (``--only slack,electrical,clocks,placement,macros,
routing`` and ``--only logic,timing,layout,decks``). The rtl check notes, as on the base, that 1,449 of
35,842 compare points (the curves' products) rest on 20,000 random cycles rather than a proof; the
equivalence check and the own proof (``make 4k-equiv``, 29 s) prove the netlist.

==============================  ===============
figure                          4K run 1
==============================  ===============
setup slack, func SS            +25.9 ps
hold slack, FF, both modes      +6.7 ps
latency, every beat             28 clocks
throughput                      2.000 pixels a clock
IR drop, VDD / VSS              1.02 / 0.80%
power, workload (goal)          49.2 mW (53)
die area (limit)                38,848 um2 (40,000)
coverage, lines / branches      100% / 100%
mutants, all / control          100% / 95%
router, DRC violations          0, 0
==============================  ===============

Release 1.4
-----------

Release 1.4 is commit ``2c0b92e``. On a fresh clone of it beside the project, its ``build`` a new empty
folder with 60 GB free on the disk, ``make signoff SIGNOFF_FLAGS=--release`` built the base, the
split-quadrant ECO, the chroma-bypass change, the 1.25 GHz grade and the 4K derivative from the committed
files, judged each with the release bars and ran every layout's own checks, in one pass of 2 h 8 min 56 s.
The runs are base run 15, split-quadrant run 12, chroma-bypass run 6, grade run 10 and 4K run 2::

    SIGNOFF PASS millpond_shr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS millpond_shr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS millpond_shr_chroma: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS millpond_shr_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS millpond_shr_4k: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS signoff: three revisions, the 1.25 GHz grade and the 4K derivative, the command and every own check

Each record check passed against the rows of the development runs (base run 13, split-quadrant run 10,
chroma-bypass run 4, grade run 8, 4K run 1), and the five routed DEFs are byte for byte those of the
development runs. The own checks passed on all five layouts: Vt, clocks with the SRAM leads, floorplan and
spares, scan shift through every chain, the four-state reset run, both revisions' equivalence proofs, the
frame across both seams, the chroma-bypass spare table, the grade's pins against the base's and the whole
3840 x 2160 frame of the derivative. The build took 19 GB of disk. No pending item was listed.

4K square-division runs 1 and 2
-------------------------------

The revision's configuration (``signoff/millpond_shr_4k_split.toml``) includes its own locked limits, the
derivative's crossings and bumps, and the crossing entry of its spare flops, and keeps base layers, clock
tree, pins and outline against the routed derivative (``[frozen]``), which the build first compares with
the release 1.4 digest. Run 1, on the change of commit ``cf35f1c``, passed every check but the record,
which has no row for a new configuration until a run with ``--record``; its report gave 0 cells added,
removed, resized or moved and 79 rerouted nets. Run 2 (``--record``, its row committed in ``51a156b``) on the same
layout passed in about 27 min beside a CI run::

    SIGNOFF PASS millpond_shr_4k_split: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==============================  ===============
figure                          4K split run 2
==============================  ===============
setup slack, func SS            +26.0 ps
hold slack, FF, both modes      +6.7 ps
latency, every beat             28 clocks
throughput                      2.000 pixels a clock
IR drop, VDD                    1.02%
power, workload (goal)          49.2 mW (53)
die area (limit)                38,848 um2 (40,000)
coverage, lines / branches      100% / 100%
mutants, all / control          100% / 95%
router, DRC violations          0, 0
==============================  ===============

Release 1.5
-----------

Release 1.5 is commit ``7952e54``. On a fresh clone of it beside the project, its ``build`` a new empty
folder with 102 GB free on the disk, ``make signoff SIGNOFF_FLAGS=--release`` built the base, the
split-quadrant ECO, the chroma-bypass change, the 1.25 GHz grade, the 4K derivative and its square-division
change from the committed files, judged each with the release bars and ran every layout's own checks, in
one pass of 2 h 13 min 24 s. The runs are base run 16, split-quadrant run 13, chroma-bypass run 7, grade
run 11, 4K run 3 and 4K square-division run 3::

    SIGNOFF PASS millpond_shr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS millpond_shr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS millpond_shr_chroma: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS millpond_shr_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS millpond_shr_4k: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS millpond_shr_4k_split: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS signoff: three revisions, the 1.25 GHz grade, the 4K derivative and its square-division revision, the command and every own check

Each of the six record checks passed against its row of ``runs/signoff.csv`` (21 of 21 items). The six
routed DEFs are byte for byte those of the development builds, and the base's, the split-quadrant
revision's, the chroma-bypass revision's, the grade's and the derivative's are also byte for byte those that
a checkout of release 1.4 (``2c0b92e``) builds on this machine. The rebuilt derivative matched the release
1.4 digest before its run. The own checks passed on all six layouts, with the square-division revision's
spare table check and its damaged case, its start check's damaged case, its equivalence proof (22 s) and
its whole frame with the bit set. The build took 22 GB of disk. No pending item was listed.

Release 1.6
-----------

Release 1.6 is commit ``a3071f2``. It keeps release 1.5's six layouts (base respin record). On a fresh
clone of it beside the project, its ``build`` a new empty folder with 74 GB free on the disk, ``make signoff
SIGNOFF_FLAGS=--release`` built the base, the split-quadrant ECO, the chroma-bypass change, the 1.25 GHz
grade, the 4K derivative and its square-division change from the committed files, judged each with the
release bars and ran every layout's own checks, in one pass of 2 h 43 min 15 s, beside a CI run and a views build for its first 20 minutes. The runs are base run 17,
split-quadrant run 14, chroma-bypass run 8, grade run 12, 4K run 4 and 4K square-division run 4::

    SIGNOFF PASS millpond_shr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS millpond_shr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS millpond_shr_chroma: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS millpond_shr_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS millpond_shr_4k: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS millpond_shr_4k_split: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS signoff: three revisions, the 1.25 GHz grade, the 4K derivative and its square-division revision, the command and every own check

Each of the six record checks passed against its row of ``runs/signoff.csv`` (21 of 21 items), with the
same setup, hold and power as release 1.5's runs. The six routed DEFs are byte for byte those of release 1.5. The base matched its release 1.5
digest before both revisions' changes, the derivative its release 1.4 digest before its run, and the
square-division revision its own release 1.5 digest after its change. The own checks passed on all six
layouts, with the new ones: the base's start check on a copy with one filler moved, the revision digest
check on copies with one filler and one via moved, the derivative's pair assertion on a moved read, and both
revisions' list draws. A CI run on a fresh clone of the same commit passed all 15 steps in 8 min beside the
release run. The build took 23 GB of disk. No pending item was listed.

Release 1.7
-----------

Release 1.7's layouts are those of commit ``467ae83``, laid out again after the commit crossing was mended
(commit crossing record). Base run 18, a whole run on the development build of the working tree that became
``467ae83``, passed every check but the record, whose rows still held release 1.6's figures. The record rows
were then written by runs of the figure checks alone with ``--record`` and committed (``58a40ee`` and
``4f53017``). On a fresh clone of ``467ae83`` the six layouts were built by their make targets with the
default cores, byte for byte those of the development builds, and the own checks of ``make signoff`` all
passed. The six runs with the release bars then ran one at a time on that clone, base run 19 at
``58a40ee`` and the others at ``4f53017``::

    SIGNOFF PASS millpond_shr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL millpond_shr_eco (not signed off): 28 passed; failed: equiv; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF FAIL millpond_shr_chroma (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS millpond_shr_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS millpond_shr_4k: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS millpond_shr_4k_split: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first two runs found no project beside the clone, so their lock check had nothing to compare. With the
lock's folder placed beside the clone, ``--only lock`` runs of both passed (3 of 3), and the four later runs
checked it themselves. The split-quadrant and chroma-bypass runs failed on equivalence alone::

    ERROR equiv        5 of 6 items passed, 314 s
        error registers: 1 of 12222 registers' next states are undecided: u_upsampler.max_low[0][1][1][15]
    ERROR equiv        5 of 6 items passed, 421 s
        error registers: 2 of 12220 registers' next states are undecided: u_upsampler.max_low[0][1][1][15], u_upsampler.min_low[0][1][1][15]

The check's miter stops at a fixed limit of 50,000 conflicts. A copy of the split-quadrant configuration
with ``patience = 3`` ran the same limit, and a reference netlist synthesized with the base's operator
choices left ``u_upsampler.min_high[0][1][1][15]`` undecided in place of the first. Neither revision changes
the upsampler: the revision's netlist holds the base's as the layout's repair left it, and the patched
RTL's netlist builds it another way. Both items stand in ``signoff/pending`` with reasons that start with
'tool:', and the own proofs of the routed revisions against their patched RTL stand in (``make eco-equiv``
in 42 s, ``make chroma-equiv`` in 34 s). The two revisions are open.

======================  ========  ========  ========  ========  ========  ==========
figure                  base 19   split 15  chroma 9  grade 13  4K 5      4K split 5
======================  ========  ========  ========  ========  ========  ==========
run time                14 min    16 min    18 min    16 min    12 min    13 min
setup at SS, ps         +25.4     +25.4     +25.4     +22.4     +12.4     +12.5
hold at FF, ps          +8.0      +8.0      +8.0      +9.0      +3.5      +3.5
power, mW               68.4      68.5      68.4      72.3      50.2      50.2
IR drop VDD             0.86%     0.86%     0.86%     0.89%     0.97%     0.97%
mutants, all/control    90/95     93/95     90/95     90/95     100/90    100/90
bench simulation, s     6.5       15.6      7.7       8.5       11.7      22.5
======================  ========  ========  ========  ========  ========  ==========

Every record check passed against the committed rows (21 of 21 items each). The build on the clone took
26 GB of disk, with the hand-off views.

With both rows in ``signoff/pending``, the two revisions ran again without the release bars on the same
clone at ``c0daa99``, split-quadrant run 16 and chroma-bypass run 10. Every other check passed again, and
equivalence stood open on the listed rows::

    SIGNOFF OPEN millpond_shr_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN millpond_shr_chroma (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults
