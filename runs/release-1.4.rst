release-1.4: the release run of the speed grade
===============================================

The release run built commit afc1222 from a clean checkout with an empty
``build/`` (``git clone`` into a new folder beside the working one, then a
plain ``make signoff`` without ``--record``, and a plain ``make views``) on
the 15-core machine, with the flow on 8 cores and the sign-off command on
its default of 8 threads, on 2026-12-21: ``make signoff`` from 12:21 to
14:33 UTC and ``make views`` from 14:34 to 14:55 UTC. The checkout did
not change while the run was at work. Commit afc1222 holds the ``dmt-fast``
rows of ``runs/signoff.csv`` that run ``fast-9`` wrote, and differs from
commit e20a3b2, where the README first named the speed grade, in the
verification document alone.

``make signoff`` built releases 1.0 to 1.3 and the speed grade, and held
each released layout to its release: each ECO refused to start on any other
``final.def`` than its release's, ``make fast`` refused to copy any other
start layout for the frozen check than release 1.3's, and ``make
check-releases`` compared all four again before the sign-off runs. All five
layouts came out byte for byte:

=============  ===================================  ==========================
release        ``final.def``                        sha256
=============  ===================================  ==========================
1.0            ``build/dmt/final.def``              2e4cbac9... (release-1.0)
1.1            ``build/dmt_power/final.def``        d421e31b... (release-1.1)
1.2            ``build/dmt_spare/final.def``        010f769d... (spare-1)
1.3            ``build/dmt_metal/final.def``        2885fb93... (metal-1)
1.4            ``build/dmt_fast/final.def``         5899f614... (fast-9)
=============  ===================================  ==========================

The speed grade's layout in full: 5899f614bbe65bd1c7945cd32d0d4d3b5d1bd3d3
9d676504ac214b2a6bf9e8bc.

Verdicts
--------

Lines of the run's log, in the order they came:

::

    fanout: 4162 lane registers, largest fanout 16, 0 over 16      (release 1.0, placed)
    fanout: 4162 lane registers, largest fanout 16, 0 over 16      (speed grade, placed)
    build/dmt/final.def: OK
    build/dmt_power/final.def: OK
    build/dmt_spare/final.def: OK
    build/dmt_metal/final.def: OK
    equivalence-metal: the bad input was rejected, as it must be
    equivalence-metal: PASS build/dmt_metal/final.v is equivalent to the reference, with scan_en held at 0
    metal-gatesim: the bad input was rejected, 29 checks failed, every printed one a read of ID or CAPS
    metal-gatesim: PASS the bench of eco/design.json on build/dmt_metal/final.v, 12 runs
    PASS  frozen       7 of 7 items passed, 575 s
    PASS  slack        39 of 39 items passed, 536 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dmt-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    check_floorplan: PASS
    fanout: 4162 lane registers, largest fanout 16, 0 over 16
    SCAN PASS
    slvt: PASS SLVT is 6.49% of 76463 cells, limit 28%
    clock: PASS insertion delay 334.9 ps (limit 350), skew 30.1 ps (limit 80)
    check-metal-spares: the bad layout in build/checks_metal_spares/bad was rejected for both faults, as it must be
    spares: PASS 146 clusters, 2190 spare cells, 438 tie cells, worst reach 16.71 um (oai22) against the bound of 19.3 um, 22 spares used by the patch list
    gated-reset: tests/cases/gated_reset_bad.v rejected as it must be
    gated-reset: PASS                                              (revision 2's reference netlist)
    1 passed, 0 failed                                             (levels, revision 2's RTL)
    FOUR-STATE PASS
    proofs: decoder_finish fails on the changed design, as it must
    proofs: setup_levels fails on the changed design, as it must
    proofs: PASS
    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 550 s
    PASS  slack        39 of 39 items passed, 556 s
    PASS  bench        16 of 16 items passed, 737 s
    PASS  power        4 of 4 items passed, 1399 s
    PASS  ir           2 of 2 items passed, 1778 s
    PASS  gatesim      24 of 24 items passed, 2521 s
    PASS  mutants      2 of 2 items passed, 2665 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dmt-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    check_floorplan: PASS
    fanout: 4162 lane registers, largest fanout 16, 0 over 16
    SCAN PASS
    slvt: PASS SLVT is 17.05% of 77382 cells, limit 28%
    clock: PASS insertion delay 329.2 ps (limit 350), skew 29.9 ps (limit 80)
    check-spares: the bad layout in build/checks_fast/spares_bad was rejected for all five faults, as it must be
    spares: PASS 168 clusters, 2520 spare cells, 504 tie cells, worst reach 15.61 um (xnor2) against the bound of 18.3 um
    gated-reset: tests/cases/gated_reset_bad.v rejected as it must be
    gated-reset: PASS                                              (the speed grade's netlist)

The remarks in brackets are not part of the log. ``make signoff`` exited 0
after 132.0 minutes (7,922 s). Both sign-off runs gave ``SIGNOFF PASS``
with the ``record`` check, 20 of 20 items each, so every recorded figure of
``dmt-metal`` equals run ``metal-1``'s and every one of ``dmt-fast`` equals
run ``fast-9``'s. The frozen check of ``dmt-fast`` found its ports, pins,
pin order, outline and the supply straps on M8 and M9 as in release 1.3's
``final.def``. That of ``dmt-metal`` found no kept item changed: 0 cells
added, removed, resized or moved, and 52 nets routed again.

The bench of ``dmt-fast`` printed the clock of its design description in
each of its 12 runs, for example:

::

    [0] run mixed, seed 1, clk 0.892 ns, ring_clk 4.0 ns

The notes of ``dmt-fast``'s run name what it left out or estimated: paths
and power through the SRAMs are estimates from typical views, the
equivalence and RTL checks hold ``scan_en`` at 0 and leave the scan outputs
uncompared, the activity has no cell delays, and the deck ran on 59 of the
die's 294 windows with 125,688 markers in the 21 rules that stock blocks
break too. The mutant survivors are 108 and 111 in the decoder, as in
release 1.3.

Stage times
-----------

Times are those that the flow's log prints for each stage, and the sign-off
command's for itself.

=======================================  ===========
stage                                    time
=======================================  ===========
release 1.0, synthesis to final timing   276 s
power recovery ECO and its reports       898 s
spare-cell ECO and its reports           76 s
change in metal and its reports          68 s
reference synthesis of revision 2        60 s
speed grade: synthesis at 892 ps         63 s
speed grade: floorplan                   16 s
speed grade: placement, spares, repair   57 s
speed grade: placed timing report        5 s
speed grade: clock tree and repair       65 s
speed grade: routing                     36 s
speed grade: ECO                         33 s
speed grade: final files and GDS         25 s
speed grade: final timing report         22 s
sign-off command, ``dmt-metal``, 8       2,496 s (its last check)
threads
sign-off command, ``dmt-fast``, 8        2,665 s (its last check)
threads
own checks, equivalence and bench,       the rest of the 7,922 s
proofs included
hand-off views of both products and      1,268 s, two slack
their checks                             runs included
=======================================  ===========

Each sign-off run took longer than in earlier runs on 8 threads (26
minutes for ``dmt-metal`` in ``release-1.3``); the checks are the same, and
the figures equal the records.

Figures
-------

=============================  ==============  ==================  ==================
figure                         limit or goal   release 1.3         release 1.4
=============================  ==============  ==================  ==================
clock                          943 / 892 ps    943 ps              892 ps
setup slack, func, SS/TT/FF    0               +2.3 / +131.9       +22.7 / +136.9
                                               / +200.4 ps         / +182.6 ps
setup slack, shift, SS         0               +4,805.8 ps         +4,768.7 ps
hold slack, SS/TT/FF           0               +18.4 / +14.7       +19.2 / +13.6
                                               / +7.6 ps           / +6.5 ps (shift)
power at the workload          57.0 / 63.0 mW  56.972 mW           62.325 mW
leakage                        1.35 mW / --    1.291 mW            1.908 mW
clock tree power               --              3.156 mW            3.530 mW
insertion delay (own check)    350 ps          334.9 ps            329.2 ps
skew (own check)               80 ps           30.1 ps             29.9 ps
static drop, worst rail        3%              2.04%               2.15%
placed cells                   --              76,463              77,382
cell area                      --              11,329.1 um2        11,500.3 um2
utilization                    --              60.6%               61.3%
SLVT share                     28%             6.49%               17.05%
lane-register fanout, routed   16              16                  16
spare reach, judged            19.3 / 18.3 um  16.71 um            15.61 um
coverage, lines / branches     90% / 90%       99.898% / 99.726%   99.898% / 99.726%
mutants, all / control         85% / 70%       30/30, 18/20        30/30, 18/20
router markers, DRC            0               0, 0                0, 0
die area                       27,380 um2      27,378.7 um2        27,378.7 um2
=============================  ==============  ==================  ==================

Where two limits stand, the first is release 1.3's and the second the
speed grade's (Specification, section Speed grade (release 1.4)).
Release 1.3's figures are those of this run's ``dmt-metal``, equal to
``release-1.3``.

Views
-----

``make views`` exited 0 after 21.1 minutes (1,268 s). It wrote the nine
views of release 1.3 into ``build/views/`` and those of the speed grade
into ``build/views_fast/``, ran the sign-off command's ``slack`` check on
each layout as the reference of the view check (``build/signoff_slack``
and ``build/signoff_slack_fast``), and read each set back:

::

    views: all nine views in build/views
    check-views: the bad abstract in build/views_bad was rejected for all four faults, as it must be
    views: liberty: largest difference between model and block over all ports 0.52 ps (tolerance 3 ps)
    views: PASS lef, gds, liberty, sdc of 9 views (40 s)
    views: all nine views in build/views_fast
    check-views: the bad abstract in build/views_fast_bad was rejected for all four faults, as it must be
    views: liberty: largest difference between model and block over all ports 0.60 ps (tolerance 3 ps)
    views: sdc: func  SS: setup slack    22.1 ps, sign-off    22.7 ps, tolerance 5.9 ps (9 s)
    views: sdc: shift FF: hold  slack     6.5 ps, sign-off     6.5 ps, tolerance 4.6 ps (8 s)
    views: PASS lef, gds, liberty, sdc of 9 views (42 s)

The speed grade's ``dmt.lef`` is the same file as release 1.3's (sha256
78b33a25...). Its ``dmt_func.sdc`` sets ``clk`` to 892 ps, and its
Liberty gives a minimum period of 869.9 ps for ``clk`` and 677.4 ps for
``ring_clk`` at SS (523.8 and 340.8 ps at FF), against release 1.3's
941.8 and 688.7 ps (547.5 and 348.0 ps at FF).

Not run
-------

``make signoff`` signs off the two current products. The sign-off runs of
``dmt``, ``dmt-power`` and ``dmt-spare`` (``make signoff-all``) were not
part of this run. Their layouts came out byte for byte those of their own
release runs, whose verdicts stand: ``dmt`` and ``dmt-spare`` passed, and
``dmt-power`` is open on its power goal, as ``signoff/pending`` lists.

The speed grade moved the modes of the released configurations into
``signoff/dmt_modes.toml``, which ``dmt``, ``dmt-power``, ``dmt-spare`` and
``dmt-metal`` include. ``dmt-metal``'s whole run above reads it. For the
other three, after ``make views``, the same checkout ran ``signoff
validate`` and the checks that read the modes, with the record, on the
layouts of this run (``signoff run ... --only
slack,sdc,constrained,exceptions,clocks,record -j 8``, one after another,
from 14:56 to 16:28 UTC). Each gave ``SIGNOFF PARTIAL`` with all six
checks passed, and its record check found the figures of its release:

==============  ======  =====  ===========  ===========  ======  ==========
configuration   slack   sdc    constrained  exceptions   clocks  record
==============  ======  =====  ===========  ===========  ======  ==========
``dmt``         39/39   23/23  19/19        3/3          16/16   8/8
``dmt-power``   39/39   23/23  19/19        3/3          16/16   8/8
``dmt-spare``   39/39   23/23  19/19        3/3          16/16   8/8
==============  ======  =====  ===========  ===========  ======  ==========

Setup and hold at SS and FF came out +18.8 and +7.6 ps (``dmt``), +2.9
and +7.5 ps (``dmt-power``) and +2.8 and +7.5 ps (``dmt-spare``), as in
their release runs. The other checks of these three configurations were
not run again. ``.ci/run`` passed on commit bf01af3, which adds only the
installation of missing system commands to ``.ci/run``, in a clean clone
with ``HOME`` empty, in 22.7 minutes (1,360 s), beside these runs.
