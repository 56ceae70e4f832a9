Whole sign-off runs
===================

Both runs read the routed DEF of the 372.82 x 151.20 um core and its GDS, at commit ``bc94202`` and then
``cd8f4f5``.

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
