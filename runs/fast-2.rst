fast-2: spare cells at placement, reach missed at the corners
=============================================================

This run added the spare cells to ``fast-1``'s flow, in a build folder of
its own, with ``make fast FAST_BUILD=build/dmt_fast_2``. The clusters of
release 1.2's mix go in after timing repair at placement
(``flow/place_spares.tcl``), on the grid of 15.12 um with centre nodes in
the denser tiles, through the same procedures that release 1.2's ECO uses
(``flow/spare_clusters.tcl``). Three faults stopped the first tries:

- The stock flow clears the floorplan's variables before placement, so the
  step could not read the macros' halo. The speed grade's settings now pass
  it as ``SPARE_MACRO_HALO``.
- The placed checks found 5,760 supply pins open, because the step added
  the cells after the supplies were connected, and 160 registers with no
  clock, which were the spare registers with their clock tied low. The
  step now connects the supplies again, and the check lets a register have
  no clock only where it is a spare register on its cluster's tie net.

The layout then reached GDS with 160 clusters (25 nodes dropped in
keep-outs), +11.3 ps of setup and +9.1 ps of hold in the flow. The spare
check failed on the reach of all 12 kinds against 18.3 um:

::

    spares: FAIL reach of oai22 is 22.14 um at clkbuf_0_clk, above the bound of 18.3 um
    spares: FAIL reach of reg is 21.06 um at output556, above the bound of 18.3 um
    spares: FAIL 12 findings

At the 15.12 um pitch the grid's corner nodes fall 3.5 um and 3.1 um from
the core's edges, inside both port strips of 5 um at once. Moving a node
across one edge of one keep-out leaves it in the other, so both corner
nodes beside the clock pin and the output ports were dropped, and the clock
root buffer (2.3, 10.3 um) and the output buffers at the southeast corner
were left 21 to 22 um from every spare. At 16.2 um the corner nodes lie
outside the south strip, which is why release 1.2 never met this. The next
run (``fast-3``) moves such a node across a second edge.

=========================  ===========  ===========
figure                     fast-1       fast-2
=========================  ===========  ===========
clusters                   --           160
setup, flow at SS          +11.3 ps     +11.3 ps
hold, flow                 +10.0 ps     +9.1 ps
spare reach, worst kind    --           22.14 um
=========================  ===========  ===========
