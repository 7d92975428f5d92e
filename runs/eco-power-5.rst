eco-power-5: a setup margin of 2 ps, the clock tree locked
==========================================================

This attempt kept the order of `eco-power-3`_ and took the setup margin
from that run's layout, where the flow read no end within 10 ps of setup
more than 1.6 ps above sign-off: 2 ps in place of 5 ps (Floorplan, section
Power recovery ECO). The clock tree was locked from start to end. It ran
on 7 threads (cores 8 to 14), and ``signoff run signoff/dmt_power.toml
--only frozen,slack,power -j 7`` judged it.

::

    eco-power: threshold swaps: setup WNS 2.0 ps, hold WNS 9.6 ps, 74228 cells, 11085.1 um2
    eco-power: threshold swaps: SLVT 4550, LVT 9075, RVT 60603 cells, SLVT share 6.13%
    eco-power: downsizing: setup WNS 2.0 ps, hold WNS 9.6 ps, 74228 cells, 11063.7 um2
    eco-power: decoder inputs: 68 nets, 165 branch hold buffers taken out, 129 shared ones added
    eco-power: 527 hold buffers keep the margin without them and are taken out
    eco-power: hold repair: setup WNS -1.8 ps, hold WNS 10.1 ps, 73718 cells, 11028.6 um2
    eco-power: routed: setup WNS -2.1 ps, hold WNS -15.6 ps, 73718 cells, 11028.6 um2
    eco-power: 100 nets to route again
    eco-power: after: setup WNS 0.3 ps, hold WNS 9.8 ps, 73755 cells, 11031.8 um2
    final: 0 router markers in 7_eco_drc.rpt

    PASS  frozen       6 of 6 items passed, 289 s
    PASS  slack        39 of 39 items passed, 450 s
    figures: power_mw=56.965 period_ns=0.943 setup_slack_ns=0.002933 hold_slack_ns=0.007495

The lock kept every cell of the clock tree in place, and the frozen check
passed: 14,904 cells resized, 216 added, 689 removed and 140 moved, 3,400
nets routed again.

==========================  ==============  ==============  ==============
figure                      release 1.0     eco-power-3     eco-power-5
==========================  ==============  ==============  ==============
power at the workload       58.06 mW        56.99 mW        56.965 mW
internal                    30.55 mW        29.90 mW        29.88 mW
switching                   7.88 mW         7.80 mW         7.80 mW
leakage                     1.63 mW         1.30 mW         1.29 mW
combinational               10.15 mW        9.14 mW         9.12 mW
sequential                  8.82 mW         8.75 mW         8.75 mW
clock tree                  3.15 mW         3.16 mW         3.15 mW
setup slack, SS             +18.8 ps        +2.6 ps         +2.9 ps
hold slack, SS / TT / FF    +23.1 / +16.5   +18.8 / +15.0   +18.5 / +14.8
                            / +7.6 ps       / +7.3 ps       / +7.5 ps
hold buffers                3,253           2,746           2,753
SLVT cells (flow)           10,853          5,110           4,961
==========================  ==============  ==============  ==============

The power goal of 56.8 mW is missed by 0.16 mW, after three attempts
(eco-power-3, 4 and 5). What limits it:

- The setup slack is spent. After the swaps the flow's WNS stands at the
  margin, and the 4,961 SLVT and 9,065 LVT cells that remain sit on paths
  that a swap would break.
- Most of the rest is fixed. The SRAMs take 35.94 mW, the clock tree 3.15
  mW and the registers 8.75 mW, of which the internal power at each clock
  edge is 7.7 mW; the frozen clock tree and RTL leave these as they are.
- Repair after the swaps gives some back. Slew repair with ``scan_en``
  free and hold repair put about 300 cells back at SLVT where downsizing
  had weakened a driver. Downsizing does not yet check slew and
  capacitance limits itself.

This is the ECO that the release takes.

.. _eco-power-3: eco-power-3.rst
