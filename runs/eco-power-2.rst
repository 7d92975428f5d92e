eco-power-2: the first routed ECO, with hold and clock-tree faults
===================================================================

This run made ``make eco-power`` with the two faults of `eco-power-1`_
mended: no change raises an input pin's capacitance, and only cells that
keep their place and footprint are locked around the placer. It routed and
wrote its layout, but the layout could not be released for two reasons
found in its reports.

Flow
----

::

    eco-power: threshold swaps: setup WNS 5.0 ps, hold WNS 9.6 ps, 74228 cells, 11085.1 um2
    eco-power: downsizing: setup WNS 5.0 ps, hold WNS 9.6 ps, 74228 cells, 11063.7 um2
    eco-power: decoder inputs: 68 nets, 165 branch hold buffers taken out, 129 shared ones added
    eco-power: 410 hold buffers keep the margin without them and are taken out
    eco-power: hold repair: setup WNS 1.4 ps, hold WNS 10.1 ps, 73834 cells, 11037.1 um2
    eco-power: 2423 nets to route again
    final: setup WNS -4.5 ps, TNS -4.5 ps, hold WNS -14.9 ps over both modes
    final: 0 router markers in 7_eco_drc.rpt

Hold and setup before routing were read on the old parasitics of nets
whose cells had moved, been resized or been taken out. On the new wires
the eight beat registers of ``cb_data[27]`` missed hold by 7.3 to 14.9 ps,
and a downsized ``NAND2x1`` on a long rerouted net (8.9 fF, 144 ps slew)
cost a lane path 4.5 ps. The ECO now extracts the routed result and, where
setup misses, hold falls under half its margin or a limit breaks, repairs
setup to 0 and hold to the margin on the extracted wires, places and
routes those changes the same way, and extracts again. Setup repair may
size and buffer, but swaps no pins and rebuilds no logic.

``signoff run signoff/dmt_power.toml --only frozen`` on this layout::

    FAIL  frozen       5 of 6 items passed, 315 s
            fail clock_tree: 2 changes: clkbuf_leaf_2__013723_ (... at 18.522 25.38 MX, is ... at 18.576 25.38 MX),
            clkbuf_leaf_2__013749_ (... at 16.956 15.39 R0, is ... at 17.01 15.39 R0)

Two leaf buffers of the clock tree at the decoder moved by one site. Hold
repair shifts neighbouring cells to make room for its buffers, and these
two were not locked. The ECO now locks every cell of the clock tree, found
by tracing from the clock pins through buffers, inverters and clock gates,
from start to end.

Estimate
--------

The power of this layout was estimated in openroad on the flow's
extraction with the activity of release 1.0's sign-off run (an estimate of
the project's own, not a sign-off figure): 39.16 mW for the cells and
SRAMs at SS, against 39.9 mW on release 1.0, with leakage 1.31 mW against
1.63 mW. With the 18 mW that sign-off adds for the SRAMs, that is about
57.2 mW, short of the goal of 56.8 mW.

.. _eco-power-1: eco-power-1.rst
