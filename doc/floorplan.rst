Floorplan
=========

The block is one rectangle, long side east-west, with data flowing from the
inputs on the west edge to the outputs on the east edge. The scripts in
``flow/`` find every pin, macro and register by query, so the floorplan
follows the netlist when the units change. You build it with ``make
floorplan`` and check the placed result against this document with ``make
check-floorplan``. The tools behind each step are listed in ``tools/``.

Core size
---------

The core is sized from the synthesized netlist at 53% utilization, counting
the standard cells and the six SRAMs against the core area, with an aspect
of 1.6:1. The first synthesis of the full RTL gives these areas:

===========================  ============
item                         area (um2)
===========================  ============
standard cells (62,681)      9,241.9
four ``fakeram7_128x64``     1,444.6
two ``fakeram_256x128``      2,809.0
total                        13,495.5
===========================  ============

The core area is 13,495.5 / 0.53 = 25,463 um2. With W = 1.6 H this gives
H = sqrt(25,463 / 1.6) = 126.15 um and W = 201.8 um. The height is rounded
up to whole rows of 0.27 um (468 rows, 126.36 um) and the width is taken
from it on the 0.432 um grid of sites and M5 tracks (202.18 um), which
leaves the utilization at 52.8%. The core sits 2.16 um inside the die on
the west, east and north sides. The south margin (3.24 um here) is chosen so
that the north core edge lies on a multiple of 2.16 um, where rows and M4
tracks meet. The macros that abut that edge then have their pins on track.
The die is 206.50 by 131.76 um.

Scan flops, taps, repair and hold buffers and the clock tree bring the
routed design to 60.7%.

Bands
-----

=============  ================  ==============================================
band           x (um in core)    contents
=============  ================  ==============================================
0 to 25%       0 to 50.5         input registers, setup, decoder
25 to 35%      50.5 to 70.8      height store column
35 to 75%      70.8 to 151.6     the lane
75 to 100%     151.6 to 202.2    assembler, output registers, boundary store,
                                 triangle ports south of it
south edge     west half         ring node and configuration registers
=============  ================  ==============================================

Only the macros are fixed. The placer keeps the units in these bands by
their connections to the pins and the macros, and the picture in
``doc/layout.png`` (``make picture``) shows the result.

Macros
------

The SRAM pins are all on the west edge of the macro on M4. A macro is only
ever flipped (``R0`` or ``MY``), never turned, so that its pins stay on
horizontal M4 tracks.

==================================  ======  =============  ================================
macro                               orient  origin (um)    pins face
==================================  ======  =============  ================================
``u_height_store.u_buf0_bank0``     ``MY``  54.43, 19.44   east, toward the lane
``u_height_store.u_buf0_bank1``     ``MY``  54.43, 43.20   east
``u_height_store.u_buf1_bank0``     ``MY``  54.43, 66.96   east
``u_height_store.u_buf1_bank1``     ``MY``  54.43, 90.72   east
``u_assembler.g_store[0]``          ``R0``  154.41, 45.60  west, toward the lane
``u_assembler.g_store[1]``          ``MY``  171.13, 45.60  east, toward the output registers
==================================  ======  =============  ================================

The four height-store macros (16.72 by 21.6 um) stand in one column whose
centre lies at 30% of the core width. They are 2.16 um apart, a gap that the
2 um halos close to cells, because the wire to the lowest pin of an abutted
macro comes too close to the M4 obstruction of the macro below it. The
column is 92.88 um tall. It is centred north-south when both gaps to the
core edges are at least 14 um wide, and abuts the north edge otherwise.
Here the gaps are 16.2 and 17.28 um.

The two boundary-store macros (16.72 by 84 um) stand back to back against
the north core edge, so their edges without pins abut. The east macro's pin
edge faces the east core edge across a channel of 16.5 um: 14 um of rows
that still get taps, plus the 2 um halo, rounded up. Rows are cut 2 um
around every macro. Every pin edge faces at least 10 um of free core, which
leaves room for about five hold buffers on each SRAM input.

Pins
----

========================================  ======  ========  =======================================
ports                                     edge    layers    order
========================================  ======  ========  =======================================
``clk``                                   west    M6        southern end, in the lowest 3%
``rst_n``, ``cb_*``, ``bt_*``             west    M4, M6    south to north, each bus in bit order
``tri1_*``, ``tri0_*``, ``vtx1_*``,       east    M4, M6    south to north, so the triangle ports
``vtx0_*``                                                  lie south of the boundary store
``ring_rst_n``, ``ring_in_*``,            south   M5, M7    5% to 45% of the width
``ring_clk``, ``ring_out_*``
``scan_en``, ``scan_in``, ``scan_out``    south   M5, M7    50% to 90% of the width
========================================  ======  ========  =======================================

Pins are spread evenly over their stretch of edge and alternate between the
two layers, each on its own track. A port that the pin plan does not name
stops the floorplan.

Power grid
----------

=====================  =======  ==========  ====================  ======================================
shapes                 layer    width (um)  pitch per net (um)    placement
=====================  =======  ==========  ====================  ======================================
cell rails             M1, M2   0.018       0.54                  on the rows
straps                 M9       1.2         5.4                   vertical, VDD centred 3.3 um from the
                                                                  core's west edge, VSS 2.7 um east of it
straps                 M8       0.32        5.4                   horizontal, each on a rail of its own
                                                                  net, stopped 2 um short of the SRAMs
=====================  =======  ==========  ====================  ======================================

The rails are joined to the M9 straps by via stacks of up to eight cut
columns, and the SRAMs' M4 supply pins by a macro grid of stacks of two
columns. The M9 straps are the block's supply pins. Rails of 18 nm carry
current only a short way, so the M9 pitch is 5.4 um per net, and each point
of a rail is at most 2.7 um from a stack of its net. Narrower stacks put
most of the drop into the vias (about 46 ohm from M2 to M9 for two columns).
With eight columns the flow's own static analysis reads 2.83% on VDD and
2.71% on VSS at SS, within the 3% limit per rail.

The M8 straps are drawn by the script rather than by the grid generator,
which counts rails under any M8 strap as cut off from M9. Each M8 strap is
centred on a rail of its own net, so it lands on that net's stacks and
clears the other net's stacks 0.27 um away. Signals are routed on M1 to M7
only.

Clock and scan
--------------

``clk`` enters at the southern end of the west edge. The tree builder makes
a balanced tree with a skew bound of 60 ps, and the trunk from the pin to
the first branch is routed on M6 and M7 at double width and spacing. The
SRAM clock pins are taken off the clock net before the tree is built and
joined to it afterwards, each through a ``BUFx8`` of its own fed from the
clock net of the nearest register. ``ring_clk`` gets its own small tree from
the south edge. Insertion delay must stay within 350 ps and skew within 80 ps
at SS. Before routing, the tree builder reports 278 to 304 ps of insertion
delay and 27 ps of skew at the ``clk`` registers, and 79 to 91 ps on
``ring_clk``. Repair after the tree adds about 2,800 hold buffers, judged
at both corners with a margin of 10 ps.

After the floorplan every flip-flop is replaced by its scan twin
(``DFFHQNx1`` to ``SDFHx1`` and so on). After the first global placement the
lane registers are cloned where needed, and eight chains are stitched by
location along a serpentine of 5.4 um strips. Chains 0 and 1 start at the
two reset synchronizers and continue from their reset outputs. Chain 1
holds the ``ring_clk`` flops first and passes into the ``clk`` flops through
one ``DLLx1`` lockup latch. No chain ends on the first stage of a
synchronizer. Each chain drives its ``scan_out`` bit through one buffer, in
place of the tie that the RTL gives it, and ``scan_en`` reaches every scan
enable through a buffer tree.

Lane registers
--------------

No lane register may drive more than 16 loads on its own output net, the
next flop's scan input included. After the first global placement the
walker's issue registers (``issue_u`` and ``issue_v``) are cloned from
placed timing: a register whose loads, counted behind any buffers and
inverters, exceed 15 gets copies placed at the centroids of groups of at
most 15 loads. In the current RTL the lane converts these registers into
floating-point weights before use, so each drives 10 loads or fewer and none
is cloned. Every repair step of the flow holds all nets to a fanout of 16, so
the other lane registers get buffer trees. ``scripts/report_fanout.tcl``
reports every lane register after global placement and after placement, and
fails above 16.
