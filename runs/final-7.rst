final-7: hold buffers, the ring clock in shift and the margin
==============================================================

This run built the layout of commit cd4798b (``make final FLOW_CPUS=7-11``
with 8 threads) on the floorplan of `final-6`_. It changes only how hold is
repaired. final-6 added 5,105 hold buffers: 2,465 after the clock tree,
1,369 after global routing and 1,271 in the ECO.

Where the buffers went
----------------------

The clock tree and ECO stages now write a table of every end under the hold
margin before they repair (``reports/hold_cts.rpt``, ``hold_eco.rpt``), by
scene, launch and capture clock, unit and pin kind. Before the repair after
the clock tree (placement estimates, both modes at SS and FF)::

    scene        launch    from            capture   to              pin     ends     worst   deficit
    fast         clk       port            clk       u_decoder       data    1015     -13.2   13214.7
    fast         clk       u_setup         clk       u_setup         scan     664      -6.5    2712.1
    slow         clk       port            clk       u_decoder       data     489      -7.9    2565.2
    fast         clk       port            clk       u_setup         data     255     -24.0    4629.5
    slow         clk       port            clk       u_setup         data     224     -29.2    3847.9
    fast         clk       u_assembler     clk       u_assembler     sram     126      -9.3     864.6
    shift_fast   ring_clk  u_ring          clk       u_ring          data      32      -0.5     112.8
    slow         ring_clk  port            ring_clk  u_ring          data      16     -24.0     412.0

Slacks are in ps and the deficit sums what each end lacks of the 10 ps
margin. The rows of ``shift_fast`` repeat those of ``fast`` except for the
ring-to-core row. Most of the need is at the inputs: each ``cb_data`` bit
feeds the eight beat registers of the decoder and each ``bt_data`` bit the
three beat registers of setup. The beat registers sit behind clock gates,
and gated registers are clocked up to 24.6 ps after the mean arrival from
which the input budgets count, so their inputs need delay. Scan
paths between neighbouring flops of a chain come next.

Shift-mode crossing
-------------------

In final-6 the worst end before this repair was
``u_ring.u_core_sync.meta[0]/D`` at -123.3 ps in ``shift``: the
``ring_clk`` tree reached its registers about 190 ps before ``clk``
reached the core registers that capture from them, and both clocks come
from the tester on the same edge. After the clock tree is built,
``flow/clock_balance.tcl`` now delays ``ring_clk`` at its pin until the
mean register arrivals of the two trees agree::

    balance: clk registers at 308.5 ps, ring_clk registers at 116.2 ps
    balance: 10 BUFx2_ASAP7_75t_L on the ring_clk pin, ring_clk registers at 305.2 ps, 18.6 ps a stage

The 32 ring-to-core ends then start at -0.5 ps, and after routing 33 of
them need a few ps (worst -2.6 ps), which the ECO gives.

Padding
-------

The router's hold repair also padded ends that met the margin narrowly. On
the routed design of final-6, 36 ends were under the margin and the repair
added 1,271 buffers. Asked to repair only the missed ends, it reached the
same margin with 26 (``tools/repair_options.tcl``).

Margin
------

``signoff run --only slack`` on the final-6 layout gave per-end hold slacks
that were compared with the flow's final timing of the same layout
(sign-off minus flow, ps):

==========  ======  ============  ================================
corner      ends    difference    ends within 20 ps of hold
==========  ======  ============  ================================
FF          20,799  -8.2 to +18.3  2,707 ends, -4.0 to +6.7
SS          3,033   -5.6 to +4.7   none
==========  ======  ============  ================================

The largest shortfall, -8.2 ps, is at the write data of the height store
(``u_buf0_bank1.u_macro/wd_in[1]``, 32.9 ps in the flow). The margin of
10 ps covers it, with 1.8 ps for the differences between one layout and
the next, so ``HOLD_SLACK_MARGIN`` stays at 10 ps. Setup reads 2.7 to 22 ps
better in sign-off on the ends within 40 ps of the clock.

Result
------

=============================  ==================  ==================
figure                         final-6             final-7
=============================  ==================  ==================
hold buffers, clock tree       2,465               2,084
hold buffers, global route     1,369               418
hold buffers, ECO              1,271               224
hold buffers, total            5,105 (406.4 um2)   2,726 (208.4 um2)
placed cells                   78,079              75,940
cell area                      11,413.3 um2        11,231.8 um2
utilization, routed            60.9%               60.2%
setup WNS, final (flow)        +12.6 ps            +11.1 ps
hold WNS, final (flow)         +11.9 ps            +9.7 ps
overflow after global route    685                 751
insertion delay, skew          339.6 ps, 39.3 ps   335.0 ps, 41.4 ps
SLVT share                     16.09%              16.15%
=============================  ==================  ==================

The final report::

    final: setup WNS 11.1 ps, TNS 0.0 ps, hold WNS 9.7 ps over both modes
    final: 0 slew, 0 capacitance and 0 fanout misses with scan_en free
    final: 0 router markers in 7_eco_drc.rpt
    clock: PASS insertion delay 335.0 ps (limit 350), skew 41.4 ps (limit 80)
    fanout: 4162 lane registers, largest fanout 16, 0 over 16

The insertion delay of final-7 was measured on the flow's own extraction,
and that of final-6 on sign-off's. Global routing still overflowed by 751
tracks, 662 of them on M6, over the height store (`final-8`_). Sign-off,
the scan shift simulation, the SLVT and floorplan checks and the workload
power were not run on this layout, which `final-8`_ replaces.

.. image:: final-7-congestion.png
   :width: 416

The picture, drawn by ``flow/congestion_map.py`` from the router's
congestion report and the final DEF, shows the die with the SRAMs in blue
and each gcell edge that global routing left over capacity in yellow
(1 track), orange (2) or red (3 and more).

.. _final-6: final-6.rst
.. _final-8: final-8.rst
