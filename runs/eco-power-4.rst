eco-power-4: downsizing first, then threshold swaps
===================================================

This attempt took the steps of `eco-power-3`_ in the other order, on the
view that downsizing saves switching power at the driver as well as
internal power, while a threshold swap saves only the cell's own. In
eco-power-3 the threshold swaps had used the slack first, and downsizing
then found only 1,186 cells with 150 ps and more. It ran on 7 threads
(cores 8 to 14) beside eco-power-3, with the margin of 5 ps and the clock
tree not yet locked.

::

    eco-power: downsizing: setup WNS 5.1 ps, hold WNS 8.9 ps, 74228 cells, 11041.9 um2
    eco-power: threshold swaps: SLVT 5460, LVT 9791, RVT 58977 cells, SLVT share 7.36%
    eco-power: threshold swaps: leakage at SS SLVT 0.272, LVT 0.112, RVT 0.096 mW; 20627 cells of drive 2 and more, 3253 hold buffers
    eco-power: hold repair: setup WNS -2.6 ps, hold WNS 10.1 ps, 73706 cells, 11008.7 um2
    eco-power: routed: setup WNS -3.8 ps, hold WNS -15.5 ps, 73706 cells, 11008.7 um2
    eco-power: after: setup WNS 0.7 ps, hold WNS 10.1 ps, 73750 cells, 11012.4 um2
    final: 0 router markers in 7_eco_drc.rpt

Downsizing first resized 2,356 cells and took 43 um2 off the cell area,
but left slack for 790 fewer threshold swaps, and 5,767 SLVT cells stayed
against 5,110 in eco-power-3.

No sign-off run was made on this layout. Its power was estimated in
openroad on the flow's extraction with the activity of release 1.0's
sign-off run, an estimate of the project's own that read 56.99 mW for
eco-power-3, where sign-off read 56.992 mW:

================================  ===============  ===============
figure                            eco-power-3      eco-power-4
================================  ===============  ===============
cells and SRAMs, flow extraction  39.111 mW        39.173 mW
power at the workload             56.99 mW         57.05 mW (est.)
leakage                           1.30 mW          1.32 mW (est.)
cell area (flow)                  11,031.2 um2     11,012.4 um2
hold buffers                      2,746            2,748
================================  ===============  ===============

The order of eco-power-3 gave 0.06 mW less and was kept.

.. _eco-power-3: eco-power-3.rst
