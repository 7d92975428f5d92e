release-1.0: the release run
============================

The release run built commit a31ee64 from a clean checkout with an empty
``build/`` (``git clone`` into a new folder, then ``make signoff
SIGNOFF_FLAGS=--record`` and ``make views VIEWS_SLACK=build/signoff/dmt``)
on the 15-core machine, with the flow on 8 cores and the sign-off command
on 8 threads. The layout is that of `final-9`_, and its ``final.def`` is the
same file byte for byte (sha256 2e4cbac9...). The verdicts::

    SIGNOFF PASS dmt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    check_floorplan: PASS
    fanout: 4162 lane registers, largest fanout 16, 0 over 16
    gated-reset: 545 registers take a reset, 513 on a free clock, 32 behind a clock gate
    gated-reset: PASS
    run test=levels ... 1 passed, 0 failed
    FOUR-STATE PASS
    SCAN PASS
    slvt: PASS SLVT is 14.61% of 74308 cells, limit 28%
    clock: PASS insertion delay 335.2 ps (limit 350), skew 29.3 ps (limit 80)
    proofs: PASS
    check-views: the bad abstract in build/checks/views_bad was rejected for all four faults, as it must be
    views: PASS lef, gds, liberty, sdc of 9 views (40 s)

``make signoff`` exited 0 after 52.8 minutes and ``make views`` 3.3
minutes later. The command wrote its figures to ``runs/signoff.csv``.

Stage times
-----------

=======================================  ===========
stage                                    time
=======================================  ===========
synthesis                                99 s
floorplan                                22 s
placement and repair                     82 s
placed timing report                     5 s
clock tree and repair                    114 s
routing                                  47 s
ECO                                      44 s
final report and GDS                     31 s
final timing report                      24 s
sign-off command, 8 threads              37 min
own checks, proofs included              about 7.5 min
views and their check                    3.3 min
=======================================  ===========

The longest sign-off checks were the mutants (2,204 s), the static drop
(2,088 s), DRC (2,024 s) and the gate-level runs (2,008 s), side by side.

Figures
-------

=============================  ==============  ==================================
figure                         limit           release-1.0
=============================  ==============  ==================================
setup slack, func, SS/TT/FF    0               +18.8 / +165.9 / +221.7 ps
hold slack, func and shift     0               +23.1 / +16.5 / +7.6 ps
setup slack, shift, SS         0               +4,809.2 ps
insertion delay (own check)    350 ps          335.2 ps
skew (own check)               80 ps           29.3 ps
static drop, VDD / VSS         3%              2.02% / 2.04%
power at the workload          none            58.06 mW
coverage, lines / branches     90% / 90%       99.898% / 99.726%
mutants, all / control         85% / 70%       30 of 30 / 18 of 20
gate-level runs                all pass        24 of 24
rtl and equiv registers        all             13,154 of 13,154
lane-register fanout, routed   16              16
SLVT share                     28%             14.61%
placed cells                   about 52,000    74,308
cell area                      none            11,088.6 um2
utilization                    none            59.7%
die area                       27,380 um2      27,378.7 um2
views, largest model error     3 ps            0.54 ps
views, largest SDC difference  5.0 ps          3.7 ps (func, FF, setup)
=============================  ==============  ==================================

Lines from the report::

    slack       setup/func/SS  0.018843 ns, u_setup.u_fma16.full_product.s1_product[0]$_DFF_P_/QN to u_setup.u_fma16.s2_lead_zeros[1]$_DFF_P_/D
    slack       hold/func/SS   0.023051 ns, bt_data[48] to u_setup.buf_vertex2[48]$_DFF_P_/D
    ir          drop/VSS       2.0373 % (at most 3), 12.8 mV at u_height_store.u_buf1_bank0.u_macro
    power       total          58.06 mW on the run test=workload, mode func, corner SS
    mutants     all 100 % (at least 85), 30 of 30 caught; control 90 % (at least 70), 18 of 20 caught
    coverage    lines 99.898 %, not rtl/dmt_walker.v:893, 894; branches 99.726 %, not rtl/dmt_assembler.v:247, rtl/dmt_walker.v:893
    rtl         13154 of 13154 registers' next states proved equal to the RTL

The uncovered points are the three branch points that no run reaches and
no proof has decided (Verification, section Proofs). The two control
mutants that survive are those of earlier runs (Verification, section
Mutants). The views' SDC differences come from the reference register of
the port budgets, which the files fix at SS and sign-off finds again at
each corner; the check allows each corner that register's distance from
the mean arrival, 3.0 ps at most, on top of 2 ps.

An earlier attempt
------------------

The first release run, on commit 312a756, passed ``make signoff`` in 54
minutes with the same verdict and figures, and then failed: the views were
written, but their check ended with five findings, as it had on the same
layout in a separate build, so nothing was released::

    views: FAIL liberty: SS: port cb_valid differs by 4.5 ps between model and block
    views: FAIL sdc: func SS: hold slack 20.5 ps is -2.5 ps from sign-off
    views: FAIL sdc: shift SS: setup slack 4915.7 ps is +106.6 ps from sign-off
    views: FAIL sdc: shift SS: hold slack 25.6 ps is +2.5 ps from sign-off
    views: FAIL sdc: shift FF: setup slack 4929.4 ps is +11.6 ps from sign-off

Two causes were found. The session that writes the constraints read them
before the parasitics, so the port budgets counted from a register chosen
on estimated clock wires (``u_lane...s1_product[10]``), where sign-off
chooses ``u_setup.u_bank1.bank_position_n[104]`` at SS. And sta, in which
the check timed the block and the constraints, passes no clock through a
clock gate whose test enable is held at 1, and drops the gates' enable
checks: in shift it left ``u_ring.copy[7]`` untimed (``No paths found``)
behind its gate, which is sign-off's worst shift path at 4,809.2 ps, and it
read the hold of ``cb_valid`` 4.5 ps short of the model. Commit a31ee64
reads the parasitics first, times the block and the constraints in the
router's timer (the models are still loaded in sta), and allows each corner
the distance of the fixed reference register from the mean arrival that
sign-off follows, 3.0 ps at most here, on top of the 2 ps. Nothing else
changed, and this run was made again on that commit.

CI on the release
-----------------

The release run does not include CI. ``.ci/run`` on a clean clone of commit
a4aee09, whose sources equal the release's, failed after 8 minutes in
``make model``: the shared-edge check of the case sets took the five
height-cancellation triangles of the ``exact`` set, which share their
corners under different heights, for neighbours whose displaced edges must
agree::

    AssertionError: ('exact', ['triangles 2 and 3: vertices along the edge differ', ...
    1 of 24 model checks failed

Commit 18c441b leaves the set out of that check, since it is not a mesh,
and requires it to list no shared vertex instead. It changes only the model
checks, which neither ``make signoff`` nor ``make views`` reads, so the
release was not run again; ``.ci/run`` passed on it in 16.6 minutes (998 s).

What was not run or judged
--------------------------

The ``lock`` check is not applicable in a clean checkout outside the
project's working folder, since it has no locked copy to compare; it
passes in the working folder. The SRAMs have typical timing views only, so
paths through them are estimates, and the kit has no antenna rules and no
device-level LVS. The run was not made with ``--release``, which compares a
release with a record written in a run of its own.

.. _final-9: final-9.rst
