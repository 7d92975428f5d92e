release-1.2: the release run with the spare cells
=================================================

The release run built commit 29edf7a from a clean checkout with an empty
``build/`` (``git clone`` into a new folder beside the working one, then a
plain ``make signoff SIGNOFF_CORES=10``, without ``--record``, and ``make
views VIEWS_SLACK=build/signoff/dmt-spare``) on the 15-core machine, with
the flow on 8 cores and the sign-off command on 10 threads, on 2026-12-21
from 02:20 to 03:12 UTC. The checkout did not change while the run was at
work. ``.ci/run`` passed on the same commit in another clean clone with
``HOME`` empty, in 12.8 minutes (768 s), beside the first minutes of the
release run on cores 8 to 14.

An earlier release run of the same commit, on the machine that this one
replaced, had also made ``make signoff`` exit 0 with the same sha256 of all
three layouts and the same verdicts, but the machine was shut down while
its ``make views`` was at work. That run's stage times were longer on the
slower machine (78.4 minutes for ``make signoff``); the figures below are
this run's alone.

``make signoff`` built releases 1.0 and 1.1 again and held both to their
releases: the power recovery ECO refused to start on any other
``final.def`` than release 1.0's, the spare-cell ECO on any other than
release 1.1's, and ``make check-releases`` compared both again before the
sign-off run. All three layouts came out byte for byte:

=============  ===================================  ==========================
release        ``final.def``                        sha256
=============  ===================================  ==========================
1.0            ``build/dmt/final.def``              2e4cbac9... (release-1.0)
1.1            ``build/dmt_power/final.def``        d421e31b... (release-1.1)
1.2            ``build/dmt_spare/final.def``        010f769d... (spare-1)
=============  ===================================  ==========================

Verdicts
--------

::

    build/dmt/final.def: OK
    build/dmt_power/final.def: OK
    PASS  slack        39 of 39 items passed, 302 s
    PASS  frozen       8 of 8 items passed, 336 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dmt-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    check_floorplan: PASS
    fanout: 4162 lane registers, largest fanout 16, 0 over 16
    SCAN PASS
    slvt: PASS SLVT is 6.49% of 76463 cells, limit 28%
    clock: PASS insertion delay 334.9 ps (limit 350), skew 30.1 ps (limit 80)
    check-spares: the bad layout in build/checks_spare/bad was rejected for all five faults, as it must be
    spares: PASS 146 clusters, 2190 spare cells, 438 tie cells, worst reach 16.71 um (oai22) against the bound of 19.3 um
    gated-reset: PASS
    run test=levels ... 1 passed, 0 failed
    FOUR-STATE PASS
    proofs: PASS
    check-views: the bad abstract in build/checks/views_bad was rejected for all four faults, as it must be
    views: PASS lef, gds, liberty, sdc of 9 views (19 s)

``make signoff`` exited 0 after 46.4 minutes (2,783 s), and ``make views``
exited 0 after 96 s. Every check of ``dmt-spare`` passed, the ``record`` check
included, since the commit holds the rows that run ``spare-1`` wrote. The
frozen check found none of the kept items changed but the 146 spare
registers, which its ``except`` list names: the ports, the logic, the clock
tree, the pins, their order, the outline and the placement. Its figures
are 2,628 cells added, none removed, resized or moved, and 568 nets routed
again. Every own check passed on release 1.2's layout and on the RTL and
netlist.

Stage times
-----------

Times are those that the flow's log prints for each stage, and the sign-off
command's for itself.

=======================================  ===========
stage                                    time
=======================================  ===========
synthesis                                50 s
floorplan                                19 s
placement and repair                     56 s
placed timing report                     4 s
clock tree and repair                    76 s
routing                                  27 s
ECO of release 1.0                       27 s
final files and GDS                      21 s
final timing report                      17 s
power recovery ECO                       794 s
its final files and timing report        35 s
spare-cell ECO                           24 s
its final files and timing report        31 s
sign-off command, ``dmt-spare``, 10      1,277 s
threads
release checks and own checks, proofs    about 5 min, the rest of
included                                 the 2,783 s
hand-off views and their check           96 s
=======================================  ===========

Figures
-------

=============================  ==============  ==================  ==================
figure                         limit or goal   release 1.1         release 1.2
=============================  ==============  ==================  ==================
setup slack, func, SS/TT/FF    0               +2.9 / +132.3       +2.8 / +131.8
                                               / +200.6 ps         / +200.4 ps
setup slack, shift, SS         0               +4,805.7 ps         +4,805.7 ps
hold slack, func and shift,    0               +18.5 / +14.8       +18.5 / +14.8
SS/TT/FF                                       / +7.5 ps           / +7.5 ps
power at the workload          57.0 mW (1.2)   56.965 mW           56.971 mW
leakage                        1.35 mW         1.288 mW            1.291 mW
insertion delay (own check)    350 ps          334.9 ps            334.9 ps
skew (own check)               80 ps           30.1 ps             30.1 ps
static drop, VDD / VSS         3%              2.02% / 2.04%       2.02% / 2.04%
placed cells                   --              73,835              76,463
cell area                      --              11,035.3 um2        11,329.1 um2
SLVT share                     28%             6.72%               6.49%
lane-register fanout, routed   16              16                  16
spare reach (own check)        19.3 um         --                  16.71 um
coverage, lines / branches     90% / 90%       99.898% / 99.726%   99.898% / 99.726%
mutants, all / control         85% / 70%       30/30, 18/20        30/30, 18/20
die area                       27,380 um2      27,378.7 um2        27,378.7 um2
=============================  ==============  ==================  ==================

Release 1.1's figures are those of its release run (``release-1.1``).

Not run
-------

``make signoff`` signs off release 1.2 alone. The sign-off runs of
``dmt`` and ``dmt-power`` (``make signoff-all``) were not part of this
run. Their layouts are byte for byte those of release 1.0's and release
1.1's release runs, whose verdicts stand: ``dmt`` passed, and ``dmt-power``
is open on its power goal, as ``signoff/pending`` lists. Before this run,
in the working folder on the replaced machine, ``signoff run
signoff/dmt_spare.toml --release`` on the same layout (sha256 010f769d...)
gave ``SIGNOFF PASS dmt-spare: 30 passed``, its record check included; its
logs went with that machine. The trial fix (``spare-trial-1``) is not
part of the release and was not run again.
