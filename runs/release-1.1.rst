release-1.1: the release run with the power recovery ECO
========================================================

The release run built commit 5a35f35 from a clean checkout with an empty
``build/`` (``git clone`` into a new folder beside the working one, then
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10`` and ``make views
VIEWS_SLACK=build/signoff/dmt-power``) on the 15-core machine, with the
flow on 8 cores and the sign-off command on 10 threads. It started on
commit 819cf5b. While the first sign-off run was at work, the checkout was
brought forward to 5a35f35, which differs in the views' rules alone: the
Makefile names the ECO's build folder before the rule of the views' slack
reads it, and the views check takes the feed points from
``signoff/dmt_common.toml``. A check of the views on the same layout in a
separate build had found both. Nothing that ``make signoff`` had built or
was still to build depends on them. ``.ci/run`` passed on 5a35f35 in a
clean clone (1,232 s) and on 819cf5b (1,198 s).

Release 1.0's layout came out as before, and its ``final.def`` is release
1.0's file byte for byte (sha256 2e4cbac9...), which the ECO stage checks
before it starts. The ECO's ``final.def`` (sha256 d421e31b...) equals that
of run `eco-power-5`_, made on 7 threads, and that of another build in the
working folder on 8 threads.

After the release, commits 000feed and fa838cc moved the steps that both ECOs share
into ``flow/eco_common.tcl``. ``make final`` and ``make eco-power`` in the
working folder then gave both ``final.def`` files byte for byte again
(2e4cbac9... and d421e31b...), so the figures below hold for it too.

Verdicts
--------

::

    SIGNOFF PASS dmt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check_floorplan: PASS
    fanout: 4162 lane registers, largest fanout 16, 0 over 16
    gated-reset: PASS
    run test=levels ... 1 passed, 0 failed
    FOUR-STATE PASS
    SCAN PASS
    slvt: PASS SLVT is 14.61% of 74308 cells, limit 28%
    clock: PASS insertion delay 335.2 ps (limit 350), skew 29.3 ps (limit 80)
    proofs: PASS
    eco-power: build/dmt/final.def is release 1.0's routed layout (sha256 2e4cbac9...)
    SIGNOFF OPEN dmt-power (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
            fail power_mw: 56.965 (at most 56.8)
    check_floorplan: PASS
    fanout: 4162 lane registers, largest fanout 16, 0 over 16
    SCAN PASS
    slvt: PASS SLVT is 6.72% of 73835 cells, limit 28%
    clock: PASS insertion delay 334.9 ps (limit 350), skew 30.1 ps (limit 80)
    check-views: the bad abstract in build/checks/views_bad was rejected for all four faults, as it must be
    views: PASS lef, gds, liberty, sdc of 9 views (30 s)

``make signoff`` exited 0 after 102.3 minutes (6,138 s), since an open
verdict is not a failure, and ``make views`` exited 0 after 139 s. The power goal is
open after three attempts (`eco-power-5`_) and stands in
``signoff/pending``; every other check of both configurations passed, and
the frozen check found none of the kept items changed: the ports, the
logic but for sizes and buffers, the clock tree, the pins, their order and
the outline. The command wrote the figures of both configurations to
``runs/signoff.csv``.

Stage times
-----------

=======================================  ===========
stage                                    time
=======================================  ===========
synthesis                                111 s
floorplan                                22 s
placement and repair                     80 s
placed timing report                     6 s
clock tree and repair                    116 s
routing                                  45 s
ECO of release 1.0                       48 s
final report and GDS                     31 s
final timing report                      26 s
sign-off command, ``dmt``, 10 threads    34 min
own checks, proofs included              about 8 min
power recovery ECO                       1,287 s
its final report and GDS                 32 s
its final timing report                  25 s
sign-off command, ``dmt-power``          28 min
own checks on the ECO's layout           about 7 min
views and their check                    139 s
=======================================  ===========

The ECO
-------

::

    eco-power: vt SL to R: 5270 cells left at SL
    eco-power: vt SL to L: 4286 cells left at SL
    eco-power: vt L to R: 7560 cells left at L
    eco-power: registers SL to R: 6 swapped, setup WNS -0.2 ps
    eco-power: registers SL to L: 60 swapped, setup WNS -0.2 ps
    eco-power: registers L to R: 527 swapped, setup WNS -0.3 ps
    eco-power: vt: 75 cells taken back on paths under the margin
    eco-power: downsizing: 112 cells taken back on paths under the margin
    eco-power: downsizing: setup WNS 2.0 ps, hold WNS 9.6 ps, 74228 cells, 11063.7 um2
    eco-power: decoder inputs: 68 nets, 165 branch hold buffers taken out, 129 shared ones added
    eco-power: 527 hold buffers keep the margin without them and are taken out
    eco-power: 2401 nets to route again
    eco-power: 100 nets to route again
    eco-power: after: setup WNS 0.3 ps, hold WNS 9.8 ps, 73755 cells, 11031.8 um2
    final: 0 router markers in 7_eco_drc.rpt

Hold buffers by group, from the unit they come from to the unit and pin
kind they end in, before the hold steps and after the ECO (the ten
largest groups and the decoder's):

==============================  ======  =====
from, to, pin                   before  after
==============================  ======  =====
setup, setup, scan input        1,154   1,068
input ports, top, data          367     357
top, assembler, SRAM input      280     83
input ports, setup, data        253     251
input ports, decoder, data      165     134
setup, lane, scan input         134     128
lane, setup, scan input         127     119
lane, lane, scan input          113     95
setup, setup, data              101     60
assembler, assembler, scan      97      90
all groups                      3,253   2,753
==============================  ======  =====

The 165 branch buffers of the decoder's beat registers gave way to 129 on
the 68 shared nets behind the input buffers, and five more after routing.
The groups ``input ports, top`` are the buffers between a port and its
input buffer, which every register behind the port shares already.

Figures
-------

=============================  ==============  ==================  ==================
figure                         limit or goal   release 1.0         release 1.1
=============================  ==============  ==================  ==================
power at the workload          56.8 mW         58.06 mW            56.965 mW
internal                       --              30.55 mW            29.88 mW
switching                      --              7.88 mW             7.80 mW
leakage                        1.35 mW         1.63 mW             1.29 mW
combinational                  --              10.15 mW            9.12 mW
sequential                     --              8.82 mW             8.75 mW
clock tree                     --              3.15 mW             3.15 mW
SRAMs                          --              35.94 mW            35.94 mW
setup slack, func, SS/TT/FF    0               +18.8 / +165.9      +2.9 / +132.3
                                               / +221.7 ps         / +200.6 ps
setup slack, shift, SS         0               +4,809.2 ps         +4,805.7 ps
hold slack, func and shift,    0               +23.1 / +16.5       +18.5 / +14.8
SS/TT/FF                                       / +7.6 ps           / +7.5 ps
insertion delay (own check)    350 ps          335.2 ps            334.9 ps
skew (own check)               80 ps           29.3 ps             30.1 ps
static drop, VDD / VSS         3%              2.02% / 2.04%       2.02% / 2.04%
placed cells                   74,308          74,308              73,835
cell area                      11,088.6 um2    11,088.6 um2        11,035.3 um2
utilization                    none            59.7%               59.5%
hold buffers (flow)            none            3,253               2,753
SLVT share                     28%             14.61%              6.72%
cells resized, added, removed  --              --                  14,904, 216, 689
cells moved, nets rerouted     --              --                  140, 3,400
lane-register fanout, routed   16              16                  16
coverage, lines / branches     90% / 90%       99.898% / 99.726%   99.898% / 99.726%
mutants, all / control         85% / 70%       30/30, 18/20        30/30, 18/20
die area                       27,380 um2      27,378.7 um2        27,378.7 um2
=============================  ==============  ==================  ==================

Lines from the report of ``dmt-power``::

    goals       power_mw fail 56.965 (at most 56.8)
    goals       leakage_power_mw pass 1.2881 (at most 1.35)
    goals       cell_area_um2 pass 11035 (at most 11089)
    goals       placed_cells pass 73835 (at most 74308)
    frozen      ports, logic, clock_tree, pins, pin_order, outline: 0 changes each
    ir          drop/VSS 2.0367 % (at most 3), 12.8 mV at u_height_store.u_buf1_bank0.u_macro
    power       total 56.96 mW on the run test=workload, mode func, corner SS

The ECO took 1.10 mW off the workload's power, 0.34 mW of it leakage, and
53.3 um2 and 473 cells off the layout. Setup slack at SS fell from +18.8
to +2.9 ps, which is the slack that the ECO spends, and hold slack at FF
from +7.6 to +7.5 ps. The clock tree, its insertion delay and skew are
those of release 1.0 within 0.8 ps.

What was not run or judged
--------------------------

The SRAMs have typical timing views only, so paths through them are
estimates, and the kit has no antenna rules and no device-level LVS. The
power of the SRAMs is what their Liberty and the specification's figures
state. The run was not made with ``--release``, which compares a release
with a record written in a run of its own. The power goal of the ECO is
missed and listed in ``signoff/pending``.

.. _eco-power-5: eco-power-5.rst
