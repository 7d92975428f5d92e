release-1.3: the release run of revision 2
==========================================

The release run built commit 82f51a9 from a clean checkout with an empty
``build/`` (``git clone`` into a new folder beside the working one, then a
plain ``make signoff``, without ``--record``, and ``make views
VIEWS_SLACK=build/signoff/dmt-metal``) on the 15-core machine, with the
flow on 8 cores and the sign-off command on its default of 8 threads, on
2026-12-21 from 06:21 to 07:22 UTC. The checkout did not change while the
run was at work. ``.ci/run`` passed on the same commit in another clean
clone with ``HOME`` empty, in 15.5 minutes (932 s), beside the release
run's first stages, on cores 8 to 14 where it could choose them.

``make signoff`` built releases 1.0, 1.1 and 1.2 again and held each to
its release: the power recovery ECO refused to start on any other
``final.def`` than release 1.0's, the spare-cell ECO on any other than
release 1.1's and the change in metal on any other than release 1.2's, and
``make check-releases`` compared all three again before the sign-off run.
All four layouts came out byte for byte:

=============  ===================================  ==========================
release        ``final.def``                        sha256
=============  ===================================  ==========================
1.0            ``build/dmt/final.def``              2e4cbac9... (release-1.0)
1.1            ``build/dmt_power/final.def``        d421e31b... (release-1.1)
1.2            ``build/dmt_spare/final.def``        010f769d... (spare-1)
1.3            ``build/dmt_metal/final.def``        2885fb93... (metal-1)
=============  ===================================  ==========================

The patch list came out the same as ``metal-1-patch-list.tsv``.

Verdicts
--------

::

    build/dmt/final.def: OK
    build/dmt_power/final.def: OK
    build/dmt_spare/final.def: OK
    equivalence-metal: the bad input was rejected, as it must be
    equivalence-metal: PASS build/dmt_metal/final.v is equivalent to the reference, with scan_en held at 0
    metal-gatesim: the bad input was rejected, 29 checks failed, every printed one a read of ID or CAPS
    metal-gatesim: PASS the bench of eco/design.json on build/dmt_metal/final.v, 12 runs
    PASS  frozen       7 of 7 items passed, 271 s
    PASS  slack        39 of 39 items passed, 298 s
    PASS  equiv        6 of 6 items passed, 314 s
    PASS  rtl          6 of 6 items passed, 583 s
    PASS  gatesim      24 of 24 items passed, 1457 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dmt-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    check_floorplan: PASS
    fanout: 4162 lane registers, largest fanout 16, 0 over 16
    SCAN PASS
    slvt: PASS SLVT is 6.49% of 76463 cells, limit 28%
    clock: PASS insertion delay 334.9 ps (limit 350), skew 30.1 ps (limit 80)
    check-metal-spares: the bad layout in build/checks_metal_spares/bad was rejected for both faults, as it must be
    spares: after the patch, 0 of 73835 logic cells are beyond 19.3 um of an unused spare of some kind, worst reach 17.66 um (xnor2)
    spares: PASS 146 clusters, 2190 spare cells, 438 tie cells, worst reach 16.71 um (oai22) against the bound of 19.3 um, 22 spares used by the patch list
    gated-reset: PASS
    run test=levels ... 1 passed, 0 failed
    FOUR-STATE PASS
    proofs: PASS
    check-views: the bad abstract in build/checks/views_bad was rejected for all four faults, as it must be
    views: PASS lef, gds, liberty, sdc of 9 views (20 s)

``make signoff`` exited 0 after 54.7 minutes (3,279 s), and ``make views``
exited 0 after 109 s. Every check of ``dmt-metal`` passed, the ``record``
check included, since the commit holds the rows that run ``metal-1``
wrote, and every figure equals that run's. The frozen check found none of
the kept items changed, the base layers included: 0 cells added, removed,
resized or moved, and 52 nets routed again. The reset-reach, levels,
four-state and proof checks ran on revision 2's RTL and reference
synthesis, and the layout checks on release 1.3's layout.

Stage times
-----------

Times are those that the flow's log prints for each stage, and the sign-off
command's for itself.

=======================================  ===========
stage                                    time
=======================================  ===========
synthesis                                52 s
floorplan                                14 s
placement and repair                     49 s
placed timing report                     3 s
clock tree and repair                    69 s
routing                                  26 s
ECO of release 1.0                       29 s
final files and GDS                      23 s
final timing report                      19 s
power recovery ECO                       750 s
its final files and timing report        33 s
spare-cell ECO                           20 s
its final files and timing report        32 s
change in metal (revision 2)             19 s
its final files and timing report        32 s
reference synthesis of revision 2        40 s
equivalence and bench on the netlist     about 3 min
sign-off command, ``dmt-metal``, 8       about 26 min (its last
threads                                  check ended at 1,548 s)
own checks, proofs included              about 7 min, the rest of
                                         the 3,279 s
hand-off views and their check           109 s
=======================================  ===========

Figures
-------

=============================  ==============  ==================  ==================
figure                         limit or goal   release 1.2         release 1.3
=============================  ==============  ==================  ==================
setup slack, func, SS/TT/FF    0               +2.8 / +131.8       +2.3 / +131.9
                                               / +200.4 ps         / +200.4 ps
setup slack, shift, SS         0               +4,805.7 ps         +4,805.8 ps
hold slack, func and shift,    0               +18.5 / +14.8       +18.4 / +14.7
SS/TT/FF                                       / +7.5 ps           / +7.6 ps
power at the workload          57.0 mW         56.971 mW           56.972 mW
leakage                        1.35 mW         1.291 mW            1.291 mW
insertion delay (own check)    350 ps          334.9 ps            334.9 ps
skew (own check)               80 ps           30.1 ps             30.1 ps
static drop, VDD / VSS         3%              2.02% / 2.04%       2.02% / 2.04%
placed cells                   --              76,463              76,463
cell area                      --              11,329.1 um2        11,329.1 um2
SLVT share                     28%             6.49%               6.49%
lane-register fanout, routed   16              16                  16
spare reach, judged            19.3 um         16.71 um            16.71 um
spare reach of those left      --              --                  17.66 um, no cell
                                                                   beyond 19.3 um
coverage, lines / branches     90% / 90%       99.898% / 99.726%   99.898% / 99.726%
mutants, all / control         85% / 70%       30/30, 18/20        30/30, 18/20
die area                       27,380 um2      27,378.7 um2        27,378.7 um2
=============================  ==============  ==================  ==================

Release 1.2's figures are those of its release run (``release-1.2``).

Views against release 1.2
-------------------------

To say what changes for the integrator, the abstract, the Liberty at SS
and FF and both SDC files were also written from release 1.2's layout with
the same commands, in a scratch folder. ``dmt.lef`` is the same file. The
port arcs of the Liberty move by at most 2.4 ps at SS and 1.2 ps at FF
(the clock to ``bt_ready`` and the checks at ``scan_in``), and the minimum
period of ``ring_clk`` rises from 581.9 to 688.7 ps at SS and from 295.0
to 348.0 ps at FF, from the new paths through the spares. Both SDC files
hold the same budgets, counted from another reference register near the
mean clock arrival (``u_setup.u_bank1.bank_position_n[112]`` in place of
``u_decoder.g_beat[0].data[45]``).

Not run
-------

``make signoff`` signs off release 1.3 alone. The sign-off runs of
``dmt``, ``dmt-power`` and ``dmt-spare`` (``make signoff-all``) were not
part of this run. Their layouts are byte for byte those of their own
release runs, whose verdicts stand: ``dmt`` and ``dmt-spare`` passed, and
``dmt-power`` is open on its power goal, as ``signoff/pending`` lists. The
own checks on release 1.2's layout, including ``check-spares`` without the
patch list, were not run again here.
