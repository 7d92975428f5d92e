spare-trial-1: a spare inverter pair wired in by metal alone
============================================================

This run tried a metal-only fix on release 1.2's routed layout before the
release. One net with ample slack was cut at one load pin, and the two
inverters of the nearest spare cluster were put in series between the net
and that pin. No cell was added, removed, moved or resized, and the fill
was left in place, so only wires and vias differ from release 1.2. Nothing
of the trial goes into the release: the rule writes its layout and reports
into ``build/spare_trial`` and ``build/signoff_spare_trial``, and release
1.2 keeps every spare unused.

The run started from ``build/dmt_spare/flow/results/asap7/dmt/base/6_final.odb``,
whose ``final.def`` has sha256 010f769d... It ran on 3 threads (cores 12
to 14), with the sign-off command on 3 threads::

    make spare-trial FLOW_THREADS=3 FLOW_CPUS=12-14 SIGNOFF_CORES=3 -o build/dmt_spare/stamps/eco_spare.done

The ``-o`` option holds release 1.2's stamp as it is. Without it the rule
would rebuild release 1.2 whenever an input of that stage has changed, and
another build was at work on the same checkout. ``flow/spare_trial.tcl``
took 68 s, the final DEF, netlist and GDS 37 s, and ``signoff run
build/spare_trial/dmt_spare_trial.toml --only frozen,slack -j 3 --out
build/signoff_spare_trial`` about 17 minutes. An earlier run of the same
rule, whose script printed less, gave the same ``final.def`` (sha256
8b3f3690...).

Net and spares
--------------

The script times both modes on extracted wires as the spare-cell ECO does.
It then takes the input pins within 4 um of both inverters of a free pair,
nearest first, and keeps the first whose net has exactly one driver, no
port, no dont_touch and no part in the clock, scan-enable or reset
networks. The setup slack through both the driver and the load pin must be
above 200 ps at the slow corner and the hold slack above 50 ps at the fast
corner, in both modes. Of 40,381 pins, two were passed over as control
nets and seven for slack.

=====================  ==============================================
item                   choice
=====================  ==============================================
net                    ``_013975_``, driven by ``_067213_/Y``, 7 loads before
load pin cut off       ``u_decoder.d_fly_bank$_DFF_P_/D``
spares                 ``spare_c018_inv_0``, ``spare_c018_inv_1``
                       (INVx2, RVT), inputs within 0.39 um of the pin
tie net left           ``spare_c018_low_0``, 13 pins after the change
new nets               ``spare_c018_pair_0`` (first output to second
                       input), ``spare_c018_pair_1`` (second output
                       to the load pin)
=====================  ==============================================

The database refuses to rewire a dont_touch cell or net, so the script
clears dont_touch on the two inverters and their tie net before the edit
and sets it again after the route.

Routing
-------

The four touched nets lost their wires inside an incremental global route,
and the router routed them in detail with the options of the other ECO
stages. The rows were not filled again. The detailed route took 6.1 s and
left no marker. A check of the wire shapes then found each touched net
whole, with every pin reached::

    spare-trial: detailed route 6.1 s, 0 router markers
    spare-trial: 159802 cells, 0 added, removed, moved or changed
    spare-trial: net _013975_: routed, 8 pins, 0 unreached, one piece of wire: whole
    spare-trial: net spare_c018_pair_0: routed, 2 pins, 0 unreached, one piece of wire: whole
    spare-trial: net spare_c018_pair_1: routed, 2 pins, 0 unreached, one piece of wire: whole
    spare-trial: net spare_c018_low_0: routed, 13 pins, 0 unreached, one piece of wire: whole
    spare-trial: pins spare_c018_inv_0/A, spare_c018_inv_0/Y, spare_c018_inv_1/A, spare_c018_inv_1/Y, u_decoder.d_fly_bank$_DFF_P_/D: all reached

Timing through the net
----------------------

The flow's timer, on extracted wires before and after the change, gave the
following slack in ps. The pair costs 22 ps of setup at the slow corner on
the path to the cut pin and adds 8 to 9 ps of hold at the fast corner. The
flow's worst slack stayed at +0.3 ps setup and +9.9 ps hold.

==========  ===========  ===============  ==============  =========================  ===========================
mode        corner       check            through         before                     after
==========  ===========  ===============  ==============  =========================  ===========================
func        slow         setup            driver / load   +279.3 / +651.3            +276.2 / +629.4
func        fast         hold             driver / load   +61.3 / +61.3              +69.3 / +69.3
shift       slow         setup            driver / load   +9,336.3 / +9,708.3        +9,331.5 / +9,684.2
shift       fast         hold             driver / load   +61.3 / +61.3              +70.2 / +70.2
==========  ===========  ===============  ==============  =========================  ===========================

Sign-off
--------

::

    PASS  frozen       8 of 8 items passed, 322 s
    PASS  slack        39 of 39 items passed, 942 s
            note: paths that touch fakeram7_128x64, fakeram_256x128 are estimates: the timing views are typical only
    figures: period_ns=0.943 setup_slack_ns=0.002501 hold_slack_ns=0.007494
    SIGNOFF PARTIAL dmt-spare-trial (not signed off): 2 passed; not run: lock, design, bench, ...

The configuration that the rule writes starts the frozen check from release
1.2's ``final.def`` and keeps the ports, the logic, the clock tree, the
pins, their order, the outline, the placement and the base layers. An
inverter pair counts as a permitted change under logic, so logic is kept.
Every kept item reported 0 changes, and the figures were 0 cells added, 0
removed, 0 resized, 0 moved and 4 nets rerouted (the cut net, the two new
nets and the tie net).

The table sets the trial's slack beside that of release 1.2, from the whole
sign-off run of ``signoff/dmt_spare.toml`` on the same start layout
(sha256 010f769d...), whose slack group passed. Slack is in ps.

=====  ======  ===============  ===============  ===============  ===============
mode   corner  setup, 1.2       setup, trial     hold, 1.2        hold, trial
=====  ======  ===============  ===============  ===============  ===============
func   SS      +2.8             +2.5             +18.5            +18.5
func   TT      +131.8           +131.8           +14.8            +14.8
func   FF      +200.4           +200.4           +7.5 (est.)      +7.5 (est.)
shift  SS      +4,805.7         +4,805.7         +18.5            +18.5
shift  TT      +4,880.3         +4,880.3         +14.8            +14.8
shift  FF      +4,918.5         +4,918.5         +7.5 (est.)      +7.5 (est.)
=====  ======  ===============  ===============  ===============  ===============

Only the setup slack at func SS moved, by 0.3 ps, on the same path from
``bt_valid`` to ``u_setup.bt_ready_q$_SDFF_PP0_/D``, which does not pass the
changed net. Its input delay follows the clock's mean arrival, which came
0.3 ps later on the trial's extracted wires::

    release 1.2   0.3094 ^ u_setup.u_bank1.bank_position_n[360]$_DFF_P_/CLK ... 0.0028   slack (MET)
    trial         0.3097 ^ u_setup.u_bank0.bank_position_n[267]$_DFF_P_/CLK ... 0.0025   slack (MET)

The worst hold at FF ends at an SRAM address pin
(``u_height_store.u_buf0_bank0.u_macro/addr_in[1]``), whose timing view is
typical only, so that figure is an estimate. The slack through the changed
net is far above every worst figure, so none of the worst paths passes it.

Run again
---------

The wiring checks of the trial moved into ``flow/eco_wiring.tcl``, which
revision 2's change in metal shares, and ``make spare-trial`` was run again
on release 1.2's layout as rebuilt for release 1.3. It chose the same pair
and net, routed them in 1.5 s with no marker, found every touched net
whole, and the frozen and slack groups passed again with +2.5 ps of setup
and +7.5 ps of hold::

    figures: period_ns=0.943 setup_slack_ns=0.002501 hold_slack_ns=0.007494

Not checked
-----------

Only the frozen and slack groups ran. DRC, LVS, antennas, routing,
electrical limits, equivalence, power and the testbench on the trial
netlist were not run, so the trial is not signed off. The check of pins
reached was tried on a pin added to a net without wire and on a net
stripped of its wire, and it found both. It was not tried on a wire cut
part way.
