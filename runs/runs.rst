Runs
====

Timing is at the slow corner for setup and the fast corner for hold, with derates and uncertainty. Up to
placement the clocks are ideal. From the clock tree on the layout times its own constraints, with both
scan controls free. The sign-off row is the sign-off command's own timing of both modes on extracted wires.

=============================== ======= =========== ========= ======== =========== ========= ===== ========== ===========
run                             commit  stage       WNS (ps)  TNS (ps) hold (ps)   overflow  DRC   cells um2  utilization
=============================== ======= =========== ========= ======== =========== ========= ===== ========== ===========
first placement, 366.98 core    222698e placement   +8.9      0        +16.6       n/a       n/a   9,109      56.0%
core 380.48                     004856f placement   +10.8     0        +19.9       0         n/a   9,153      52.5%
SRAM clock                      3b501f7 clock tree  +22.7     0        +10.0       n/a       n/a   n/a        n/a
first route                     3b501f7 route       +21.2     0        +9.6        0         42, 0 9,366      52.9%
core 372.82                     dcba433 route       +13.1     0        +6.2        0         0     9,359      54.0%
sign-off slack, 372.82 core     bc94202 route       +18.1     0        +3.8        0         0     9,359      54.0%
power grid                      061f76b route       +24.1     0        +7.2        0         0     9,370      54.0%
sign-off run 3                  ae801ad sign-off    +31.2     0        +5.6        0         0     9,139      54.0%
sign-off run 5, die-area goal   4c22d05 sign-off    +31.2     0        +5.6        0         0     9,139      54.0%
split-quadrant ECO, round 4     a642e38 ECO route   +24.1     0        +7.3        0         0     n/a        n/a
split-quadrant sign-off run 2   ed17cbe sign-off    +31.2     0        +5.7        0         0     9,143      54.0%
release 1.0, base run 7         2d78285 sign-off    +31.2     0        +5.6        0         0     9,139      54.0%
release 1.0, split run 4        2d78285 sign-off    +31.2     0        +5.7        0         0     9,143      54.0%
1.25 GHz grade, round 1         b499fca placement   +3.5      0        +18.5       n/a       n/a   n/a        n/a
1.25 GHz grade, round 1         b499fca route       +14.6     0        +7.9        0         0     n/a        n/a
1.25 GHz grade sign-off run 1   b499fca sign-off    +19.3     0        +9.1        0         0     9,218      54.1%
1.25 GHz grade, round 2         3ee31e0 placement   +12.4     0        +12.9       n/a       n/a   n/a        n/a
1.25 GHz grade, round 2         3ee31e0 route       +8.5      0        +9.3        0         0     n/a        n/a
1.25 GHz grade sign-off run 2   3ee31e0 sign-off    +14.3     0        +9.0        0         0     9,167      54.0%
release 1.1, base run 9         752b299 sign-off    +31.2     0        +5.6        0         0     9,139      54.0%
release 1.1, split run 6        752b299 sign-off    +31.2     0        +5.7        0         0     9,143      54.0%
release 1.1, grade run 4        752b299 sign-off    +14.3     0        +9.0        0         0     9,167      54.0%
spare cells, base               3ea4c72 route       +16.0     0        +8.9        0         0     9,452      54.1%
base sign-off run 10            ea8249e sign-off    +25.3     0        +7.5        0         0     9,220      54.1%
split-quadrant sign-off run 7   ea8249e sign-off    +25.3     0        +7.6        0         0     9,224      54.1%
chroma-bypass change            ea8249e ECO route   +16.0     0        +8.9        0         0     n/a        n/a
chroma-bypass sign-off run 1    ea8249e sign-off    +25.3     0        +7.3        0         0     9,220      54.1%
spare cells, 1.25 GHz grade     ea8249e route       +6.6      0        +8.3        0         0     9,492      54.2%
1.25 GHz grade sign-off run 5   ea8249e sign-off    +14.7     0        +8.9        0         0     9,261      54.2%
release 1.2, base run 11        9377354 sign-off    +25.3     0        +7.5        0         0     9,220      54.1%
release 1.2, split run 8        9377354 sign-off    +25.3     0        +7.6        0         0     9,224      54.1%
release 1.2, chroma run 2       9377354 sign-off    +25.3     0        +7.3        0         0     9,220      54.1%
release 1.2, grade run 6        9377354 sign-off    +14.7     0        +8.9        0         0     9,261      54.2%
SRAM gates, base run 12         676a418 sign-off    +18.8     0        +7.1        0         0     8,957      53.7%
SRAM gates, base run 13         9601b0f sign-off    +12.9     0        +8.9        0         0     9,019      53.8%
SRAM gates, split run 10        9601b0f sign-off    +12.9     0        +8.9        0         0     9,022      53.8%
SRAM gates, chroma run 4        9601b0f sign-off    +12.9     0        +8.9        0         0     9,019      53.8%
SRAM gates, grade run 8         9601b0f sign-off    +13.8     0        +8.3        0         0     9,185      54.1%
release 1.3, base run 14        c2aa162 sign-off    +12.9     0        +8.9        0         0     9,019      53.8%
release 1.3, split run 11       c2aa162 sign-off    +12.9     0        +8.9        0         0     9,022      53.8%
release 1.3, chroma run 5       c2aa162 sign-off    +12.9     0        +8.9        0         0     9,019      53.8%
release 1.3, grade run 9        c2aa162 sign-off    +13.8     0        +8.3        0         0     9,185      54.1%
4K, core 308.29                 690d020 placement   +9.5      0        +21.6       n/a       n/a   8,482      51.9%
4K, core 300.51                 a9d4628 placement   +9.8      0        +12.3       n/a       n/a   8,477      53.3%
4K, core 300.51                 a9d4628 global rte  +11.8     0        +8.9        0         n/a   n/a        n/a
4K, core 300.51                 a9d4628 route       n/a       n/a      n/a         0         0     8,709      53.9%
4K run 1                        01e6032 sign-off    +25.9     0        +6.7        0         0     8,547      53.9%
release 1.4, base run 15        2c0b92e sign-off    +12.9     0        +8.9        0         0     9,019      53.8%
release 1.4, split run 12       2c0b92e sign-off    +12.9     0        +8.9        0         0     9,022      53.8%
release 1.4, chroma run 6       2c0b92e sign-off    +12.9     0        +8.9        0         0     9,019      53.8%
release 1.4, grade run 10       2c0b92e sign-off    +13.8     0        +8.3        0         0     9,185      54.1%
release 1.4, 4K run 2           2c0b92e sign-off    +25.9     0        +6.7        0         0     8,547      53.9%
4K split change                 cf35f1c ECO route   +19.9     0        +6.7        0         0     n/a        n/a
4K split sign-off run 1         cf35f1c sign-off    +26.0     0        +6.7        0         0     8,547      53.9%
4K split sign-off run 2         cf35f1c sign-off    +26.0     0        +6.7        0         0     8,547      53.9%
release 1.5, base run 16        7952e54 sign-off    +12.9     0        +8.9        0         0     9,019      53.8%
release 1.5, split run 13       7952e54 sign-off    +12.9     0        +8.9        0         0     9,022      53.8%
release 1.5, chroma run 7       7952e54 sign-off    +12.9     0        +8.9        0         0     9,019      53.8%
release 1.5, grade run 11       7952e54 sign-off    +13.8     0        +8.3        0         0     9,185      54.1%
release 1.5, 4K run 3           7952e54 sign-off    +25.9     0        +6.7        0         0     8,547      53.9%
release 1.5, 4K split run 3     7952e54 sign-off    +26.0     0        +6.7        0         0     8,547      53.9%
release 1.6, base run 17        a3071f2 sign-off    +12.9     0        +8.9        0         0     9,019      53.8%
release 1.6, split run 14       a3071f2 sign-off    +12.9     0        +8.9        0         0     9,022      53.8%
release 1.6, chroma run 8       a3071f2 sign-off    +12.9     0        +8.9        0         0     9,019      53.8%
release 1.6, grade run 12       a3071f2 sign-off    +13.8     0        +8.3        0         0     9,185      54.1%
release 1.6, 4K run 4           a3071f2 sign-off    +25.9     0        +6.7        0         0     8,547      53.9%
release 1.6, 4K split run 4     a3071f2 sign-off    +26.0     0        +6.7        0         0     8,547      53.9%
respin a1                       7a84c87 global rte  +23.3     0        +6.9        n/a       n/a   n/a        n/a
respin a1, slack run            7a84c87 sign-off    +34.8     0        +5.3        n/a       0     n/a        n/a
respin a2                       7a84c87 global rte  +25.8     0        +9.2        n/a       n/a   n/a        n/a
respin a2, slack run            7a84c87 sign-off    +36.1     0        +0.6        n/a       0     n/a        n/a
respin a3, stopped              7a84c87 clock tree  n/a       n/a      n/a         n/a       n/a   n/a        n/a
respin a4                       7a84c87 global rte  +40.4     0        +9.2        n/a       n/a   n/a        n/a
respin a4, slack run            7a84c87 sign-off    +50.7     0        +9.1        n/a       0     n/a        n/a
commit crossing, base           467ae83 route       +18.5     0        +8.3        0         0     9,238      53.8%
commit crossing, grade          467ae83 route       +17.5     0        +9.0        0         0     9,358      54.0%
commit crossing, 4K             467ae83 route       +6.9      0        +4.4        0         0     8,826      54.2%
base run 18                     467ae83 sign-off    +25.4     0        +8.0        0         0     9,007      53.8%
release 1.7, base run 19        58a40ee sign-off    +25.4     0        +8.0        0         0     9,007      53.8%
release 1.7, split run 15       4f53017 sign-off    +25.4     0        +8.0        0         0     9,010      53.8%
release 1.7, chroma run 9       4f53017 sign-off    +25.4     0        +8.0        0         0     9,007      53.8%
release 1.7, grade run 13       4f53017 sign-off    +22.4     0        +9.0        0         0     9,127      54.0%
release 1.7, 4K run 5           4f53017 sign-off    +12.4     0        +3.5        0         0     8,664      54.2%
release 1.7, 4K split run 5     4f53017 sign-off    +12.5     0        +3.5        0         0     8,664      54.2%
release 1.7, split run 16       c0daa99 sign-off    +25.4     0        +8.0        0         0     9,010      53.8%
release 1.7, chroma run 10      c0daa99 sign-off    +25.4     0        +8.0        0         0     9,007      53.8%
=============================== ======= =========== ========= ======== =========== ========= ===== ========== ===========

The commit is the one that holds the run's inputs. The SRAM clock and first route runs were made on the
working tree that became ``3b501f7``, and the first placement on the one recorded in ``222698e``. Each run has
its record: Outline for 54% routed (both core rows), SRAM clock branch, First routed passes, Power grid and
bumps for static IR drop, Whole sign-off runs (the sign-off rows), Split-quadrant ECO, 1.25 GHz speed grade,
Spare cells, Chroma-bypass change, 4K derivative, 4K square-division change, Base respin and Commit crossing
at a reset of one domain. The grade's rows time it at 800 ps; its round 1 placed the pins anew and was
replaced by round 2, which keeps the base's. The ECO row is the layout's own timing on its own extraction, as
in the route rows.

The cell area is the own floorplan check's, taps included, in the placement and route rows, and sign-off's,
without the taps (231 um2 in the base, 163 um2 in the derivative), in the sign-off rows. The utilization
counts the taps in both.

The first route's DRC count is the one before and after the fixed pins were resized.

The respin rows are trial builds of the base (``make respin-route RESPIN=a4``), not released layouts. Their
slack runs are the sign-off command's slack and electrical checks alone, and their DRC is the router's.

The power grid run drops 1.26% on VDD and 1.48% on VSS, where the first whole sign-off run read 4.00% and
9.30%.

Continuous integration
----------------------

``bash .ci/run`` on a fresh clone of commit ``ed17cbe``, with an empty HOME and a whole sign-off run of the
split-quadrant revision on the same machine, passed in 5 min 50 s. Steps on one line run side by side, so
the total is about the longest chain (place, then the early run):

================  ======  =======
step              result  seconds
================  ======  =======
function          pass    244
eco-function      pass    154
place             pass    144
equiv             pass    42
ci-early          pass    207
check-floorplan   pass    1
================  ======  =======

On the release record's commit ``290a7b4``, with the machine otherwise idle, the same run passed in 3 min 24 s
(function 142 s, eco-function 89 s, place 76 s, equiv 29 s, ci-early 128 s).

With the 1.25 GHz grade's steps added (its placement, early run and floorplan check, beside the base's),
``bash .ci/run`` on a fresh clone of commit ``752b299`` with an empty HOME passed all nine steps in
4 min 3 s, the machine otherwise idle: function 158 s, eco-function 112 s, place 100 s, equiv 33 s,
ci-early 141 s, check-floorplan 0 s, grade-place 102 s, grade-ci-early 140 s, grade-check-floorplan 2 s.

The function step now takes coverage beside the lock, design, bench and mutant checks, and the
eco-function step runs the split-quadrant revision's bench on its patched copy.

With the chroma-bypass revision's bench and the spare cells in the base's placement, ``bash .ci/run`` on a
fresh clone of commit ``68a2558`` with an empty HOME passed all ten steps in 4 min 14 s, beside a build of
the revisions' views: function 164 s, eco-function 111 s, chroma-function 133 s, place 100 s, equiv 38 s,
ci-early 155 s, check-floorplan 1 s, grade-place 99 s, grade-ci-early 156 s, grade-check-floorplan 1 s.

With the 4K derivative's bench, placement, early run and floorplan and scan check added (its flow on cores
0 to 3, beside the base's and the grade's), ``bash .ci/run`` on a fresh clone of commit ``a36e1ea`` with an
empty HOME passed all fourteen steps in 4 min 34 s, the machine otherwise idle: function 185 s,
eco-function 121 s, chroma-function 153 s, 4k-function 112 s, place 113 s, equiv 39 s, ci-early 161 s,
check-floorplan 2 s, grade-place 114 s, grade-ci-early 158 s, grade-check-floorplan 2 s, 4k-place 97 s,
4k-ci-early 172 s, 4k-check-floorplan 2 s.

With the 4K square-division revision's bench added, ``bash .ci/run`` on a fresh clone of commit ``51a156b``
with an empty HOME passed all fifteen steps in 5 min 24 s, beside a build of the revision's views: function
227 s, eco-function 143 s, chroma-function 181 s, 4k-function 133 s, 4k-split-function 231 s, place 135 s,
equiv 43 s, ci-early 189 s, check-floorplan 1 s, grade-place 133 s, grade-ci-early 190 s,
grade-check-floorplan 2 s, 4k-place 131 s, 4k-ci-early 184 s, 4k-check-floorplan 2 s. The run before it, on
a clone of ``4f83fd9``, failed 4k-check-floorplan in 0 s: it and 4k-ci-early, started side by side, wrote
the derivative's file list through one temporary file, and one rename found it gone. Each writer now takes
a temporary file of its own, for the file list and for every content stamp. After release 1.5 was recorded, the same run on
a fresh clone of ``b02b368``, the machine otherwise idle, passed all fifteen steps in 4 min 41 s.

With the base revisions' start check, the revision digest and the list-draw tests added, ``bash .ci/run`` on
a fresh clone of release 1.6's commit ``a3071f2`` with an empty HOME passed all fifteen steps in 8 min 0 s,
beside the release run: function 297 s, eco-function 193 s, chroma-function 255 s, 4k-function 156 s,
4k-split-function 324 s, place 221 s, equiv 55 s, ci-early 259 s, check-floorplan 2 s, grade-place 200 s,
grade-ci-early 251 s, grade-check-floorplan 2 s, 4k-place 153 s, 4k-ci-early 280 s, 4k-check-floorplan 3 s.

With the hand-off README and the release notes, ``bash .ci/run`` on a fresh clone of commit ``bd72b34`` with an
empty HOME, the machine otherwise idle, passed all fifteen steps in 6 min 7 s: function 255 s, eco-function
164 s, chroma-function 228 s, 4k-function 141 s, 4k-split-function 269 s, place 153 s, equiv 47 s, ci-early
212 s, check-floorplan 1 s, grade-place 149 s, grade-ci-early 216 s, grade-check-floorplan 2 s, 4k-place
130 s, 4k-ci-early 221 s, 4k-check-floorplan 2 s.

With the commit crossing mended, the unknown-request damage test and the four new bench tests, ``bash
.ci/run`` on a fresh clone of commit ``92ca308`` with an empty HOME passed all fifteen steps in 5 min 20 s,
beside a whole sign-off run of the split-quadrant revision: function 241 s, eco-function 171 s,
chroma-function 217 s, 4k-function 123 s, 4k-split-function 260 s, place 131 s, equiv 46 s, ci-early 187 s,
check-floorplan 2 s, grade-place 113 s, grade-ci-early 207 s, grade-check-floorplan 2 s, 4k-place 113 s,
4k-ci-early 202 s, 4k-check-floorplan 2 s.
