fast-1: the speed grade from synthesis at 892 ps
================================================

This run built revision 2 at 892 ps with ``make fast`` on 8 threads, in
``build/dmt_fast/``, with the released scripts and settings and the
speed grade's constraints (``constraints/fast_func.sdc``). It had no spare
cells yet. The whole flow took 4 min 25 s. The whole sign-off run of
``signoff/dmt_fast.toml`` on 7 threads followed, without ``--record``
(28 min 44 s).

Synthesis
---------

Synthesis for 892 ps kept the build of effort 3 and estimated the clock to
be missed by 77 ps (FLOW-040), against 11 ps for release 1.0 at 943 ps, on
the same reset-to-``cb_ready`` path that the estimate names at both
periods. Most of the difference is in the threshold mix: synthesis took
LVT where it took RVT at 943 ps, and the cell count hardly moved.

==================  ==================  ==================
unit                release 1.0 cells   fast-1 cells
==================  ==================  ==================
``u_setup``         12,025              12,028
``u_decoder``       5,655               5,527
``u_height_store``  259                 248
``u_walker``        2,138               2,124
``u_lane``          38,725              38,807
``u_assembler``     4,918               4,808
``u_ring``          466                 464
top                 9                   9
total               64,195              64,015
LVT / RVT / SLVT    36.3 / 47.5 /       50.1 / 36.6 /
                    16.2%               13.3%
==================  ==================  ==================

Layout
------

Before repair, the lane registers' worst path read -35.8 ps at global
placement (+20.2 ps in release 1.0). The walker's issue registers drive at
most 10 loads, so cloning made no clone, as in release 1.0, and the 15
lane registers over 16 loads before repair were buffered to 16 by repair.
Timing repair at placement then met the clock with +25.9 ps, with ideal
clocks and estimated wires. After the clock tree and its repair the flow
read +16.3 ps, and on the extracted routed wires +11.3 ps, where the ECO
stage mended one hold end and 16 slew misses:

::

    eco: before: setup WNS 11.3 ps, hold WNS -1.5 ps, 1 hold ends, 16 slew and 0 capacitance misses
    eco: after: setup WNS 11.3 ps, hold WNS 10.0 ps, 0 hold ends, 0 slew and 0 capacitance misses

Global routing ended 113 tracks over the adjusted capacity (69 in release
1.0), and detailed routing left no marker.

Sign-off
--------

Every check passed but ``record``, which failed because
``runs/signoff.csv`` had no row for ``dmt-fast`` yet:

::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dmt-fast: run once with --record, and commit it
    SIGNOFF FAIL dmt-fast (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The worst setup path at SS runs through the FMA's second stage in the
lane, as the plan expected, from ``u_lane.component[2].u_dir_first``'s
product register to its leading-zero count (+14.3 ps). The frozen check
held the ports, pins, pin order, outline and the M8 and M9 layers to
release 1.3's layout. The bench printed ``clk 0.892 ns`` in every run.

=============================  ==================  ==================
figure                         release 1.3         fast-1
=============================  ==================  ==================
setup at SS                    +2.3 ps (943 ps)    +14.3 ps (892 ps)
hold at FF                     +7.6 ps             +7.4 ps
power at the workload          56.972 mW           62.103 mW
leakage at SS                  1.291 mW            1.885 mW
static drop                    2.04%               2.15%
placed cells                   76,463              73,918
cell area                      11,329.1 um2        11,092.1 um2
SLVT share                     6.49%               18.62%
clock skew                     30.1 ps             29.3 ps
=============================  ==================  ==================

The layout had no spare cells, which the speed grade must have, so it is
not the release. The next runs add them at placement (``fast-2``).
