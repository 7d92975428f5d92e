eco-power-3: threshold swaps, then downsizing, with a margin of 5 ps
====================================================================

This run made ``make eco-power`` on 8 threads with the repair on the new
wires of `eco-power-2`_ and with the registers swapped too, after the
combinational cells and in the same order. The clock tree was not yet
locked. ``signoff run signoff/dmt_power.toml --only slack,power,frozen -j 6``
then judged the layout.

Steps
-----

::

    eco-power: vt SL to R one at a time: 543 swapped, setup WNS 4.4 ps
    eco-power: vt SL to L: 4396 cells left at SL
    eco-power: vt L to R: 7667 cells left at L
    eco-power: registers SL to R: 5 swapped, setup WNS 3.2 ps
    eco-power: registers SL to L: 59 swapped, setup WNS 3.2 ps
    eco-power: registers L to R: 521 swapped, setup WNS 3.1 ps
    eco-power: vt: 87 cells taken back on paths under the margin
    eco-power: threshold swaps: setup WNS 5.0 ps, hold WNS 9.6 ps, 74228 cells, 11085.1 um2
    eco-power: downsizing: setup WNS 5.0 ps, hold WNS 9.6 ps, 74228 cells, 11066.2 um2
    eco-power: decoder inputs: 68 nets, 165 branch hold buffers taken out, 129 shared ones added
    eco-power: 525 hold buffers keep the margin without them and are taken out
    eco-power: routed: setup WNS 2.7 ps, hold WNS -14.9 ps, 73720 cells, 11028.7 um2
    eco-power: 86 nets to route again
    eco-power: after: setup WNS 2.7 ps, hold WNS 10.1 ps, 73748 cells, 11031.2 um2
    final: 0 router markers in 7_eco_drc.rpt

After the threshold swaps the downsizing found little slack left: 1,186
cells at 150 ps and more and a few hundred below. That first pass took
the flow's setup WNS from +5.0 to +2.6 ps and the failing paths held none
of its cells, so nothing could be taken back; the last pass after the
downsizing found the same. The changes make no input pin heavier, and the
timer reads coupling capacitance as ground, so the cause was not found.
The later passes keep the margin on the paths they touch, and the repair
round after routing holds the flow's WNS at 0 or more::

    eco-power: threshold swaps: setup WNS 5.0 ps, hold WNS 9.6 ps, 74228 cells, 11085.1 um2
    eco-power: downsizing at 150 ps and more: 1186 resized, 0 taken back, setup WNS 2.6 ps

On the new wires the decoder's beat registers missed hold again, by up to 14.9 ps, and the
repair round mended them with 28 more buffers on 86 nets.

Sign-off
--------

::

    PASS  slack        39 of 39 items passed, 686 s
    figures: power_mw=56.992 period_ns=0.943 setup_slack_ns=0.002584 hold_slack_ns=0.007253
    FAIL  frozen       5 of 6 items passed, 277 s
            fail clock_tree: 2 changes: clkbuf_leaf_2__013723_ (... at 18.522 25.38 MX, is ... at 18.576 25.38 MX), ...

The frozen check found the same two clock buffers moved as in
`eco-power-2`_; the lock of the clock tree came after this run. Its other
figures: 14,636 cells resized (threshold and drive), 208 added, 688
removed and 146 moved, 3,402 nets routed again.

==========================  ==============  ==============
figure                      release 1.0     eco-power-3
==========================  ==============  ==============
power at the workload       58.06 mW        56.99 mW
internal                    30.55 mW        29.90 mW
switching                   7.88 mW         7.80 mW
leakage                     1.63 mW         1.30 mW
combinational               10.15 mW        9.14 mW
sequential                  8.82 mW         8.75 mW
clock tree                  3.15 mW         3.16 mW
SRAMs                       35.94 mW        35.94 mW
setup slack, SS             +18.8 ps        +2.6 ps
hold slack, SS / TT / FF    +23.1 / +16.5   +18.8 / +15.0
                            / +7.6 ps       / +7.3 ps
cell area (flow)            11,085.1 um2    11,031.2 um2
cells (flow)                74,228          73,748
hold buffers                3,253           2,746
SLVT cells (flow)           10,853          5,110
==========================  ==============  ==============

The flow's counts include the registers and the clock tree. The power
goal of 56.8 mW is missed by 0.19 mW, and the leakage goal of 1.35 mW is
met.

Flow against sign-off
---------------------

After the ECO the flow's setup slack and sign-off's were compared end by
end at SS. Of the 798 ends within 10 ps of setup in the flow, none read
more than 1.6 ps more slack in the flow than in sign-off; within 20 ps one
end read 4.1 ps more (``u_lane.component[3].u_displace.s3_result[11]``,
13.6 ps in the flow, 9.5 ps in sign-off). The worst end read +2.7 ps in
the flow and +2.6 ps in sign-off.

.. _eco-power-2: eco-power-2.rst
