Integration
===========

``dmt`` is delivered as one flat hard macro for each graphics processing
cluster. This document tells you what the cluster needs to place, power,
clock and connect it. The ports and their protocols are in the interface
document (Interface).

Views
-----

``make views`` builds the hand-off views from the routed database into
``build/views/``:

=====================  ==============================================
view                   file
=====================  ==============================================
layout                 ``dmt.gds``
abstract               ``dmt.lef``
timing, slow corner    ``dmt_SS.lib`` (SS, 0.63 V, 100 C)
timing, fast corner    ``dmt_FF.lib`` (FF)
netlist                ``dmt.v``
parasitics             ``dmt_SS.spef``, ``dmt_FF.spef``
constraints            ``dmt_func.sdc``, ``dmt_shift.sdc``
=====================  ==============================================

The floorplan document (Floorplan, section "Hand-off views") says how each
view is made.

Each timing view is written in a session with only its own corner loaded,
from constraints without the port driving cells, so that the arcs do not
count the driver twice and the fast view does not carry slow clock-to-output
delays. The SRAMs have a typical view only, so every timing figure that
passes through them is an estimate with a 10% derate.

Placement
---------

The macro is a rectangle of 207.792 by 131.76 um with its long side
east-west. Inputs of the front end are on the west edge, the vertex and
triangle ports with their credits on the east edge, and the ring and scan
ports on the south edge. ``clk`` enters at the southern end of the west edge,
where the cluster spine is expected to run. Signals use M1 to M7 inside the
macro. The west and east pins are on M4 and M6, and the south pins on M5 and
M7.

Power
-----

The supply pins are the M9 straps, VDD and VSS alternating every 2.7 um.
Connect the cluster grid to them from above. The block's own static drop
was computed with feed points every 21.6 um on every fourth strap of each
net; the drop in the cluster grid comes on top and must fit the share of
the supply budget that the cluster keeps for itself. The power figures of
the sign-off run are at the workload of the testbench (a stream of level-4
triangles) with the SRAMs at 5 mW for each ``fakeram_256x128`` and 2 mW for
each ``fakeram7_128x64``.

Clocks
------

``clk`` has an insertion delay of at most 350 ps from its pin to the
registers at SS. Balance primitive setup and the front end on the spine
against the latency given in the slow timing view. ``ring_clk`` runs at
250 MHz and is asynchronous to ``clk``; the block has its own synchronizers
for every crossing, so the two clocks need no relation at the cluster.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
inside the block. Primitive setup must be reset by the same ``rst_n`` as the
block, because the credit counters restart at the depth of its buffers. The
front end must restart both of its streams at a triangle and block boundary
after a core reset.

Ring
----

The node adds three ``ring_clk`` cycles to the ring. It answers messages
whose hop count has fallen to zero when they reach it, so its position in the
daisy chain sets the hop count that software uses for it.

Scan
----

The eight chains are shifted with ``scan_en`` high and both clocks at
10 ns. Hold both resets high in shift. The chain lengths and the one lockup
latch (where chain 1 passes from ``ring_clk`` to ``clk``) are printed by the
floorplan check of the layout.
