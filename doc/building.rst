Building MILLPOND-SHR
=====================

The block is built from its own checkout. The build needs the programs listed in ``tools/`` (its README
gives their versions and which one runs each step), the ASAP7 platform of the installed flow scripts
(``$FLOW_HOME``, ``/opt/orfs/flow`` by default) and the ``signoff`` command, which is the project's
sign-off. Results go to ``build/``, which may be a link to a larger disk. A whole build of the six layouts
with their sign-off runs and own checks takes about 23 GB of disk and about 2 h 45 min on a machine of 15
cores (release notes, Release 1.6).

Every stage is redone when the content of its inputs changes, not their dates, and each stage keeps its
database, so a change to the clock tree script rebuilds from the clock tree on. The layout stages run four
threads pinned to cores 4 to 7 (``FLOW_CPUS``), detailed routing runs eight (``ROUTE_CPUS``) and the
checks two (``CHECK_CPUS``), so that a rebuild repeats its layout exactly. The command line is part of
each stage's stamp, so a build made with other core lists is made again from synthesis.

Make targets
------------

==============================  ======================================================
command                         result
==============================  ======================================================
``make model``                  reference model self-test
``make synth``                  synthesized netlist of the base
``make place``                  placed, scan-stitched database and its picture
``make gds``                    routed, filled layout and GDS of the base
``make eco``                    the split-quadrant revision, by the ECO on the routed
                                base (needs the base run's parasitics)
``make eco-src``                the patched RTL, model and testbench under
                                ``build/eco/src``
``make chroma``                 the chroma-bypass revision, by the metal-only change
                                on the routed base's spares (needs the base run's
                                parasitics)
``make chroma-src``             its patched sources under ``build/chroma/src``
``make chroma-spare-table``     the spare table, spare constraints and crossing entry
                                of the chroma-bypass revision, written from the routed
                                base (``make chroma-spare-check`` compares them)
``make views``                  hand-off views of the three revisions, the grade, the
                                4K derivative and its revision: GDS,
                                LEF, Liberty and SPEF at SS, TT and FF, netlist,
                                SDC of both modes, RTL
``make own-checks``             the own checks of the base: SLVT share, clock skew and
                                insertion, floorplan and scan targets, scan shift
                                through every chain, no unknown control output after
                                reset (``make test-own-checks`` shows each one fail)
``make eco-own-checks``         the same on the split-quadrant revision, its
                                equivalence proof and the frame across both seams
                                (``make test-eco-corner`` shows that one fail)
``make chroma-own-checks``      the same on the chroma-bypass revision, with its used
                                spares listed (``make test-chroma-check-route`` shows
                                the list is needed)
``make grade-TARGET``           any target above for the 1.25 GHz grade, in
                                ``build/grade_1250`` (``make grade-gds``,
                                ``make grade-own-checks``)
``make check-grade-pins``       the grade's pins against the base's
``make 4k-TARGET``              any target above for the 4K derivative, in
                                ``build/4k`` (``make 4k-gds``,
                                ``make 4k-own-checks``)
``make 4k-src``                 the derivative's patched testbench under
                                ``build/4k/src``; ``make 4k-bench`` runs it and
                                ``make 4k-frame`` a whole 3840 x 2160 frame
``make 4k-split``               the 4K square-division revision, by the metal-only
                                change on the derivative's spares, once the rebuilt
                                derivative matches the release 1.4 digest (``make
                                4k-split-start-check``) and the spare table matches
                                its spares (``make 4k-split-spare-check``); ``make
                                4k-split-revision-check`` holds the result against
                                the release 1.5 revision's digest; the derivative
                                must be built first (``make 4k-gds``)
``make 4k-split-src``           its patched sources under ``build/4k_split/src``;
                                ``make 4k-split-bench`` runs its bench and ``make
                                4k-split-frame`` a whole frame with the bit set
``make 4k-split-own-checks``    the derivative's own checks on the revision, with its
                                used spares listed, and its equivalence proof
``make respin-TARGET``          any base target for a respin attempt named in
                                ``RESPIN`` (``make respin-route RESPIN=a4``), in
                                ``build/respin``; ``respin-grade-TARGET`` for the
                                grade, and ``respin-cone-timing``,
                                ``respin-cone-table`` and ``respin-hold-cells`` for
                                the base respin record's figures
``make port-clocks``            clock arrival at the port registers at each corner
``make base-start-check``       the routed base against its release 1.5 digest, which
                                both base revisions' builds run first
``make bumps``, ``4k-bumps``    the supply bumps of the base and the derivative,
                                written from their floorplans
``make doc-pictures``           the committed pictures, scaled from the flow's
``make signoff``                the three revisions, the grade, the 4K derivative and
                                its revision from a clean checkout, the sign-off
                                command on all six and the own checks on all six
                                layouts
                                (``SIGNOFF_FLAGS=--release`` for the release bars)
``bash .ci/run``                the continuous-integration test (``make ci``)
==============================  ======================================================


Tests
-----

The test command is ``make ci``. It runs the sign-off command's lock, design,
bench, coverage and mutant checks on the base and the bench on the
split-quadrant and chroma-bypass revisions, the flow through placement with the
spare cells, the equivalence proof of the placed netlist, the early sign-off run
on the placed design and the floorplan and spare check, the grade's flow through
placement, its early sign-off run and its floorplan check, the 4K
derivative's bench, flow through placement, early sign-off run and floorplan and
scan check, and the 4K square-division revision's bench.

``bash .ci/run`` installs the few Debian packages that the build's own commands need, stops with a failure
if a design tool or the ASAP7 platform is missing, and cuts the whole run at 55 minutes. Its steps and times
on each release are in the table of runs under ``runs/`` (section "Continuous integration").

Each own check has a damaged case that it must reject, run by the ``test-*`` targets (``make
test-own-checks`` for the base). ``make signoff`` runs them all beside the checks themselves.
