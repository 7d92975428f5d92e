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
of 1.6:1. The synthesis of the revision with ``STATUS`` bit 3 gives these
areas:

===========================  ============
item                         area (um2)
===========================  ============
standard cells (65,352)      9,442.1
four ``fakeram7_128x64``     1,444.6
two ``fakeram_256x128``      2,809.0
total                        13,695.7
===========================  ============

The core area is 13,695.7 / 0.53 = 25,841 um2. With W = 1.6 H this gives
H = sqrt(25,841 / 1.6) = 127.08 um and W = 203.3 um. The height is rounded
up to whole rows of 0.27 um (471 rows, 127.17 um) and the width is taken
from it on the 0.432 um grid of sites and M5 tracks (203.472 um), which
leaves the utilization at 52.9%. The core sits 2.16 um inside the die on
the west, east and north sides. The south margin (2.43 um here) is chosen so
that the north core edge lies on a multiple of 2.16 um, where rows and M4
tracks meet. The macros that abut that edge then have their pins on track.
The die is 207.792 by 131.76 um.

The outline is then frozen in ``flow/config.mk`` (``CORE_FROZEN_UM``), so
that the straps, the macros' places and the power feed points stay put
while synthesis is run again. The earlier revision synthesized to 62,681
cells and a core of 202.18 by 126.36 um. The new status bit adds a few
gates to the ring, but synthesis gave 2,671 more cells, most of them in the
lane (37,667 to 39,719), because its result moves with small changes of
its input. On the old outline that netlist reached 53.6%.

Scan flops, taps, repair and hold buffers and the clock tree bring the
routed design to 59.7% (run final-9).

Bands
-----

The bands follow the traffic between the units. Counted on the synthesized
netlist as nets that leave one unit for another, the largest flows are:

=====================================  =====
from, to                               nets
=====================================  =====
setup's two constant banks, lane       3,078
setup, each of its banks               about 710
inputs, setup                          259
height store, lane                     260
height store, decoder                  230
decoder, height store                  198
lane, assembler                        145
inputs, decoder                        131
=====================================  =====

Setup's banks hold the constants of the base triangles that the lane works
on, so setup and the lane must lie together, with no macro between them.
The decoder writes the height store and reads it back, so it belongs at
the pins of the height store. The height store column therefore stands
between the decoder and setup, with its pins facing the decoder, and the
lane's height stage reaches round it to the same pins.

=============  ================  ==============================================
band           x (um in core)    contents
=============  ================  ==============================================
0 to 19%       0 to 39.5         input registers, decoder
19 to 28%      39.5 to 56.2      height store column, pins facing west
28 to 80%      56.2 to 162.8     setup with its banks, and the lane
75 to 100%     152.6 to 203.5    assembler, walker, output registers, boundary
                                 store, triangle ports south of it
south edge     west half         ring node and configuration registers
=============  ================  ==============================================

Only the macros are fixed. The placer keeps the units in these bands by
their connections to the pins and the macros. ``make check-floorplan``
measures where each unit lies. Gates are given the unit of the registers
they feed, and the check fails a unit whose centroid lies outside its band
or that has less than 75% of its cell area in it. On the routed design of
run final-9 (``make check-routed``):

===================  ======  ==========  ==================  =============  =======  ==============
unit                 cells   area (um2)  90% box (um)        centroid (um)  in band  west / east of
                                                                                     height store
===================  ======  ==========  ==================  =============  =======  ==============
``u_setup``          15,329  2,936.4     11-133, 6-112       87.5, 58.9     90%      7% / 90%
``u_decoder``        6,694   1,093.6     4-35, 13-67         19.9, 39.1     100%     100% / 0%
``u_height_store``   314     1,478.5     50, 30-102          49.7, 65.7     98%      2% / 0%
``u_walker``         2,278   351.4       46-191, 13-39       159.6, 24.1    --       2% / 93%
``u_lane``           42,179  5,557.6     19-158, 23-125      100.1, 75.8    78%      16% / 81%
``u_assembler``      6,117   3,699.3     164-200, 15-91      177.6, 78.4    100%     0% / 100%
``u_ring``           614     101.6       33-50, 3-15         40.7, 7.7      100%     61% / 0%
===================  ======  ==========  ==================  =============  =======  ==============

Coordinates are die coordinates. The part of the lane west of the column
is its height stage, which maps the SRAM outputs at their pins, and part
of the direction interpolators. Setup's scale and bias registers and its
FP16 multiply-add, which feed that stage, lie west of the column too.

The picture in ``doc/layout.png``, which ``make picture`` draws from the
final DEF (here that of run final-9), shows every cell in the colour of its
unit, with a legend, and the macros, the pins and the wires on M6 and M7.

Until run final-7 the column stood at 34% with its pins facing east, and
the bands put setup west of it. The placer split setup and the lane around
the column instead: 69% of setup's area lay east of it and 37% of the
lane's west of it, and global routing overflowed by 751 tracks across it.
Moving the registers into those bands by script made the overflow worse
(417 to 1,873 tracks before the clock tree), because setup's banks then
drove the lane from across the column (run final-8).

Macros
------

The SRAM pins are all on the west edge of the macro on M4. A macro is only
ever flipped (``R0`` or ``MY``), never turned, so that its pins stay on
horizontal M4 tracks.

==================================  ======  =============  ================================
macro                               orient  origin (um)    pins face
==================================  ======  =============  ================================
``u_height_store.u_buf0_bank0``     ``R0``  41.63, 19.44   west, toward the decoder
``u_height_store.u_buf0_bank1``     ``R0``  41.63, 43.20   west
``u_height_store.u_buf1_bank0``     ``R0``  41.63, 66.96   west
``u_height_store.u_buf1_bank1``     ``R0``  41.63, 90.72   west
``u_assembler.g_store[0]``          ``R0``  155.70, 45.60  west, toward the lane
``u_assembler.g_store[1]``          ``MY``  172.42, 45.60  east, toward the output registers
==================================  ======  =============  ================================

The four height-store macros (16.72 by 21.6 um) stand in one column. They
are 2.16 um apart, a gap that the 2 um halos close to cells, because the
wire to the lowest pin of an abutted macro comes too close to the M4
obstruction of the macro below it. The column is 92.88 um tall. It is
centred north-south when both gaps to the core edges are at least 14 um
wide, and abuts the north edge otherwise. Here the gaps are 16.2 and
17.28 um.

East-west, the column is centred between the pair of M9 straps (one VDD,
one VSS) that the cluster grid feeds nearest to 25% of the core width,
within the 20 to 30% band. For this core that is x = 50.0 um, 23.5% of the
width. The column cuts the M8 straps over its whole height, so the SRAMs
draw their current along the M9 straps above them, and a column whose VSS
straps carry no feed point has to bring its current sideways through the
thin M4 pins of the macros. An earlier column at 30% of the width
(x = 62.8 um) had its nearest VSS feed point 10.2 um east of its centre
line, and the sign-off drop analysis read 10.3% on VSS at
``u_height_store.u_buf1_bank0``.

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
columns, one at every M4 supply stripe under every M9 strap of its net.
Over an SRAM, M6 is the only horizontal routing layer, and these stacks
leave 3 of about 7 M6 tracks a gcell under each strap, so the column is a
narrow passage for routes from west to east. Run final-8 kept one stack a
stripe, taking the straps in turn. On the old floorplan that cut the
overflow of a global route of the placed design from 417 to 124 tracks,
but sign-off's static drop at ``u_height_store.u_buf1_bank0`` rose from
2.04% to 4.40%, over the 3% limit. Every stack stays, and the floorplan
keeps the traffic off the column instead (section Bands).

Every array has its cuts 78 nm apart. With the grid generator's
own pitch of 66 nm, the V6 cuts stood 34 nm apart, and the DRC deck, which
wants 45 nm, found 23,395 markers in the stacks. The wider pitch keeps the
number of cuts, so the drop does not change.

The M9 straps are the block's supply pins. Rails of 18 nm carry
current only a short way, so the M9 pitch is 5.4 um per net, and each point
of a rail is at most 2.7 um from a stack of its net. Narrower stacks put
most of the drop into the vias (about 46 ohm from M2 to M9 for two columns).
With eight columns the flow's own static analysis, fed over the whole of
the M9 straps, reads 2.34% on VDD and 2.62% on VSS at SS. The sign-off
analysis feeds the grid at the points of the cluster grid only and adds the
SRAMs' power, so it is the figure that counts against the 3% limit. It
reads 2.03% on VDD and 2.04% on VSS, both at the height-store SRAM
``u_buf1_bank0``.

The M8 straps are drawn by the script rather than by the grid generator,
which counts rails under any M8 strap as cut off from M9. Each M8 strap is
centred on a rail of its own net, so it lands on that net's stacks and
clears the other net's stacks 0.27 um away. Signals are routed on M1 to M7
only.

Clock tree
----------

``clk`` enters at the southern end of the west edge (2.3, 5.1 um). A
``BUFx12`` at the pin drives the trunk to the root of the tree, and the
trunk nets are routed on M6 and M7 with a rule of double width and double
spacing. The tree builder makes a balanced tree below the root with
``BUFx4``, ``BUFx8`` and ``BUFx12`` in LVT and a skew bound of 60 ps, and
estimates the clock wires on M5, where they are routed.

The tree builder places the root at the balance point of all the sinks,
(82.4, 58.3) um. The plan puts the root at the centroid of the lane's
registers, (99.7, 76.5) um. With the root moved there, the placed tree
reached the registers 18 ps later everywhere (295 to 335 ps became 313 to
352 ps), which breaks the limit of 350 ps, so the root stays where the tree
builder balances it, 35 um short of the lane's centroid.

The SRAM clock pins (25 fF each) are taken off the clock net before the tree
is built, since the tree builder would give them a tree of their own far
ahead of the registers. Afterwards each pin gets a ``BUFx8`` of its own at
the pin, fed from the net one level above the leaf of the nearest register
in the subtree that the pin left. The SRAM's own buffer then takes the
place of a leaf buffer. Fed from the leaf net itself, the SRAMs were clocked
41 to 60 ps after the register mean, and the insertion delay reached
377.6 ps.

``ring_clk`` gets its own tree of 14 buffers in three levels from its pin
on the south edge. That tree alone reaches the ring registers about 200 ps
before ``clk`` reaches the core registers. In ``shift`` both clocks come
from the tester on the same edge, so every path from a ring register to a
core register then needed about 190 ps of hold buffers. After the tree is
built, ``flow/clock_balance.tcl`` puts ``BUFx2`` cells in LVT at the
``ring_clk`` pin, one at a time, until the mean arrival at the ring
registers reaches that at the core registers. Eleven are needed in run
final-9, 18.6 ps each. The ``func`` constraints cut every path between the
two clocks, so the delay changes nothing there, and the ring's port
budgets count from its own mean arrival.

The routed trees of run final-9, timed at SS with the sign-off extraction
by ``make clock-check``:

===========================  ==================  ===========
figure                       measured            limit
===========================  ==================  ===========
``clk`` register latency     297.0 to 326.3 ps
``clk`` register skew        29.3 ps             80 ps
SRAM clock pins              321.7 to 335.2 ps
insertion delay              335.2 ps            350 ps
``ring_clk`` latency         309.7 to 334.2 ps
===========================  ==================  ===========

The latest pins are those of the height store, 25.2 ps after the register
mean.

Repair after the tree
---------------------

After the tree the constraints are read again, so that the port budgets
follow the built tree, and timing is repaired in both modes at once: the
``func`` constraints at SS and FF, and the ``shift`` constraints in scenes
of their own at SS and FF. In ``shift`` both clocks come from the tester in
phase, so the paths from the ring's registers into the core's have a hold
check that ``func`` drops. The repair works to a hold margin of 10 ps and a
slew and capacitance margin of 15% and 10% below the libraries' limits,
because the placed estimates run a few percent short of the extracted
wires on long nets. Global routing repairs hold again in ``func`` on its
own estimates, and the ECO in both modes on the extracted wires.

Before the repairs after the tree and in the ECO, the flow writes a table
of the ends under the hold margin by scene, launch and capture clock, unit
and pin kind (``reports/hold_cts.rpt``, ``reports/hold_eco.rpt``). In run
final-9 the largest groups after the tree were these (FF, slacks in ps, the
deficit summed over the ends):

================================  ===========  =====  =====  =======
from, to                          pin          ends   worst  deficit
================================  ===========  =====  =====  =======
inputs, decoder                   data         1,019  -16.7  16,832
setup, setup                      scan input   884    -5.7   3,099
inputs, setup                     data         130    -26.7  2,249
assembler, assembler              SRAM input   129    -3.5   755
setup, lane                       scan input   111    -3.1   516
================================  ===========  =====  =====  =======

Each ``cb_data`` bit feeds the eight beat registers of the decoder and
each ``bt_data`` bit the three of setup. The input budgets count from the
mean clock arrival, and registers behind clock gates are clocked up to
25 ps after it, so their inputs need delay. Scan inputs need it where a
chain passes from a register clocked early to one clocked late.

The router's hold repair also pads ends that meet the margin narrowly. It
is set to mend only the ends that miss it (``tools/``): on the routed design
of run final-6 that reached the margin with 26 buffers where padding added
1,271.

==========================  ==========  ==========  ==========  ==========
hold buffers                final-6     final-7     final-8     final-9
==========================  ==========  ==========  ==========  ==========
after the clock tree        2,465       2,084       2,276       2,282
after global routing        1,369       418         569         727
in the ECO                  1,271       224         128         244
total                       5,105       2,726       2,973       3,253
area                        406.4 um2   208.4 um2   230.5 um2   249.8 um2
==========================  ==========  ==========  ==========  ==========

The hold margin covers the difference between the flow's timing and
sign-off's. ``signoff run --only slack`` on the layout of final-6 gave
per-end hold slacks that lay from 8.2 ps below to 18.3 ps above the flow's
at FF, and from 5.6 ps below to 4.7 ps above at SS. On the 2,707 ends
within 20 ps of hold in the flow, sign-off read 4.0 ps less to 6.7 ps more.
The largest shortfall, 8.2 ps, is at a write data input of the height
store. The margin of 10 ps covers it with 1.8 ps to spare for the changes
from one layout to the next, on top of the 8 ps of hold uncertainty that
both count. In run final-9 the flow left hold at +9.6 ps and sign-off read
+7.6 ps.

Both modes hold ``scan_en`` by case analysis, and the timer gives a net
that case analysis holds no slew at all. Repair therefore never saw the
``scan_en`` tree, while sign-off judges its slew, and found nine scan and
test enables at up to 409 ps against the limit of 320 ps. Limits are
repaired once more with ``scan_en`` free after placement, after the tree
and in the ECO (``flow/repair_scan_enable.tcl``), and the final report
counts limit misses the same way. On the placement estimate the first two
repairs leave 4 misses, and the ECO clears the rest on the extracted
wires.

Scan
----

After the floorplan every flip-flop is replaced by its scan twin
(``DFFHQNx1`` to ``SDFHx1`` and so on). After the first global placement the
lane registers are cloned where needed, and eight chains are stitched by
location along a serpentine of 5.4 um strips. Chains 0 and 1 start at the
two reset synchronizers and continue from their reset outputs. Chain 1
holds the ``ring_clk`` flops first and passes into the ``clk`` flops through
one ``DLLx1`` lockup latch. Each chain drives its ``scan_out`` bit through
one buffer at the pin, in place of the tie that the RTL gives it, and
``scan_en`` reaches every scan enable through a buffer tree. The buffer is
kept through every repair, so it stands at the pin and drives only the
port, and repair buffers the wire from the chain's end to it. Placed at
the chain's last flop, one drove 220 um of wire in run final-8 and broke
the slew limit by 7 ps.

The first stage of every ``dmt_sync`` (a ``meta`` register) is followed in
its chain by its own second stage, the flop whose D it drives. The first
stage then feeds that one flop alone, on D and on SI, as a synchronizer
must. A chain is never cut, and never changes clock, right after a first
stage. The floorplan check (``make check-floorplan``) fails a chain that
breaks this rule.

ECO and the final files
-----------------------

``make eco`` runs ``flow/eco.tcl`` on the routed database. It times both
modes at both corners with parasitics extracted from the routed wires. When
an end misses hold by more than half the hold margin (5 ps), or a slew or
capacitance limit is broken, it takes out the fill cells, repairs limits
and hold, places the new and resized cells while the others stay locked,
takes the wires off every net at a changed cell, routes those nets again
and fills the rows. Otherwise the routed database passes unchanged. Either
way it writes the final DEF, netlist and GDS (``build/dmt/final.*``), which
sign-off reads. ``make final`` runs it and then the final timing report,
and ``make signoff`` runs both.

In run final-9 the routed design missed hold at 2 ends, by up to 6.9 ps,
had 297 ends under the margin and broke no slew or capacitance limit. The
ECO added 244 hold buffers, which brought every end to the margin (9.6 ps
at the worst), and the router left no marker.

Power recovery ECO
------------------

Release 1.1 recovers power by an ECO on release 1.0's routed database, so
that release 1.0 stays buildable as it is. ``make eco-power`` first checks
that ``build/dmt/final.def`` is release 1.0's (sha256 2e4cbac9...), keeps a
copy of it as ``build/dmt_power/start.def`` for the frozen check of
sign-off, and runs ``flow/eco_power.tcl`` in ``build/dmt_power/`` on 8
threads. The floorplan, macros, pins, clock tree, scan order and power grid
stay as they are. The script times both modes at SS and FF on parasitics
extracted from the routed wires and takes these steps, each from a cause in
release 1.0's sign-off reports:

#. Threshold voltage. SLVT cells leak about four times as much as LVT
   cells and switch with about twice the internal power of RVT cells, and
   release 1.0 has 10,588 of them for 0.60 mW of leakage. Each
   combinational SLVT cell, the leakiest first, goes to RVT where the worst
   setup slack through it, in both modes at SS, keeps the setup margin
   below, else to LVT where that keeps it. LVT cells then go to RVT the
   same way. Cells with ample slack are swapped in bulk passes, each
   followed by a pass along every path under the margin that takes back
   its swapped cells until the path keeps the margin; the rest are tried
   one at a time. The registers follow in the same order, one at a time,
   each kept where the paths from it keep the setup margin and its own
   inputs keep the setup margin and the hold margin, or the hold slack
   they had. The clock tree, the clock gates, the reset synchronizers, the
   lockup latch and the port buffers keep their cells. A last pass takes
   back changed cells along any path that has fallen under the margin.
#. Drive strength. Combinational cells of drive 2 and more, repair buffers
   among them, go to the smallest drive that keeps the margin, in the same
   way. Slew, capacitance and fanout are repaired afterwards with the
   flow's margins.
#. Hold buffers. Each ``cb_data`` bit feeds the eight beat registers of the
   decoder, and the hold repair after the tree gave many of their branches
   a buffer chain each. The ECO takes those chains out and pads the net
   behind the input buffer instead, until its worst end keeps the hold
   margin. It then takes out every hold buffer whose ends keep the hold
   margin without it, by the early arrival that the buffer adds, and
   repairs hold in both modes to the margin of 10 ps, mending only the ends
   that miss it.
#. Routing. The resized and new cells are legalized while every other cell
   is locked, the nets at a new, moved or resized cell lose their wires and
   are routed again by the router's incremental global and detailed
   routing, and the rows are filled again. A threshold swap keeps the
   footprint and the pins, so its nets keep their wires. The cells of the
   clock tree stay locked from start to end, because hold repair shifts
   neighbouring cells to make room for its buffers.
#. Repair on the new wires. The routed result is extracted and timed
   again. Where setup misses, hold falls under half its margin or a limit
   breaks, setup is repaired to 0 and hold to its margin on the extracted
   wires, and those changes are placed and routed in the same way. Setup
   repair may size and buffer cells here, but swaps no pins and rebuilds no
   logic, which the frozen check of sign-off would refuse.

Before any of this the script checks that the libraries allow each change:
no swap of threshold or drive may raise the capacitance of an input pin.
In the kit, two-input XOR and XNOR cells of drive 1 load each input with
1.39 fF against 0.90 fF at drive 2, and such a downsizing slows every
other path through the driver (run eco-power-1).

The setup margin is 2 ps. On release 1.0's layout the flow's timing and
sign-off's were compared end by end at SS: of the 1,344 ends within 100 ps
of setup in the flow, none read more than 3.0 ps more slack in the flow
than in sign-off (the worst were the enables of the decoder's beat clock
gates), and on the 324 ends within 50 ps the flow read at least 2.7 ps
less. A first ECO was therefore made with 5 ps, 3.0 ps and 2 ps for the
rerouted wires (run eco-power-3). On its layout, where the changes had
brought many more ends near the margin, the same comparison found none of
the 798 ends within 10 ps of setup in the flow more than 1.6 ps above
sign-off, and the worst end read +2.7 ps in the flow and +2.6 ps in
sign-off. The margin of 2 ps covers those 1.6 ps; the repair round after
routing holds the flow to 0 on the new wires. The hold margin is the
flow's 10 ps, whose derivation is given above.

Spare cells
-----------

The block goes twelve times into the GPU, so a late fix after the base
layers are made has to be a change in metal alone, and it can only use
cells that are already placed. Release 1.2 adds spare cells to release
1.1's routed layout as an ECO (``make eco-spare``, ``flow/eco_spare.tcl``,
settings in ``flow/spare.mk``). Every spare sits in a cluster of a fixed
mix, every input is tied low, and every output is left open.

=====  =======================  ===============  =====================================================
kind   cell                     in each cluster  use in a fix
=====  =======================  ===============  =====================================================
inv    ``INVx2_ASAP7_75t_R``    2                inversion, an inverter pair as a buffer, a mux select
buf    ``BUFx2_ASAP7_75t_R``    1                buffering a long or heavy net
nand2  ``NAND2x1_ASAP7_75t_R``  2                gating, any two-input function with inverters
nor2   ``NOR2x1_ASAP7_75t_R``   2                gating, any two-input function with inverters
aoi21  ``AOI21x1_ASAP7_75t_R``  1                a term added to or masked in a condition
oai21  ``OAI21x1_ASAP7_75t_R``  1                as aoi21, of the other polarity
aoi22  ``AOI22x1_ASAP7_75t_R``  1                an inverting two-way select
oai22  ``OAI22x1_ASAP7_75t_R``  1                as aoi22, of the other polarity
xor2   ``XOR2x2_ASAP7_75t_R``   1                a bit inverted under a condition, parity
xnor2  ``XNOR2x2_ASAP7_75t_R``  1                a compare
mux2   ``AO22x1_ASAP7_75t_R``   1                a two-input multiplexer
reg    ``SDFHx1_ASAP7_75t_R``   1                a missing pipeline or state bit
tie    ``TIELOx1_ASAP7_75t_R``  3                the cluster's inputs, 16 loads at most
=====  =======================  ===============  =====================================================

The kit has no two-input multiplexer, so the mux kind is an AND-OR cell
whose second select comes from one of the cluster's inverters. The register
is the scan flop that the design uses for nearly all of its registers, with
only an inverted output like theirs.

Every spare is RVT. A spare leaks for the life of every part while few are
ever used, and at SS a cluster of RVT cells leaks about 15 nW against about
100 nW in LVT (Liberty's mean leakage over input states), so the whole set
costs about 2 uW instead of 15 uW. A fix on a path that needs a faster cell
than RVT has too little slack for a metal change anyway. Gates are of drive
1, the smallest that the flow uses (the ``xp`` sizes are barred from it).
The inverters and the buffer are of drive 2, because they are the cells
that drive a detour's wire. XOR2 and XNOR2 are of drive 2 because the
drive-1 cells load each input with 1.39 fF against 0.90 fF (run
eco-power-1).

Reach and pitch
~~~~~~~~~~~~~~~

A fix that takes a spare at a distance D from the logic it changes adds
about 2D of wire, to the spare and back, mostly on M2 and M3. At SS an RVT
NAND2 of drive 1 adds 6.4 ps for each fF of load (Liberty, 20 ps input
slew), and the platform gives M2 and M3 0.169 fF and 41 ohm per um on
average. The detour then costs, in ps with D in um::

  t = 6.4 x 0.169 x 2D + 0.5 x 0.041 x 0.169 x (2D)^2 = 2.18 D + 0.014 D^2

The budget for it is 5% of the period, 47 ps, about one and a half gate
delays of a drive-1 cell at SS. A path with less slack than the fix's gate
and this wire needs a change of the base layers anyway. The budget gives a
reach of D = 19.3 um: no logic cell may be further than 19.3 um (Manhattan,
centre to centre) from a spare of each kind.

Clusters stand on a square grid. A point is never more than one pitch from
the nearest grid node (half a pitch in each direction), and a cluster's
cells spread up to 3 um from their node, so the pitch is 19.3 - 3 = 16.3
um, rounded down to 16.2 um, 60 rows. The grid is centred on the core, 13
by 8 nodes. Where the logic is densest, more changes are likely and the
critical paths lie, so every tile of the grid whose logic density is above
the core's mean (58.6% of its free area) gets a centre node as well, which
halves the worst distance there to 8.1 um plus the spread. That gives 52 of
the 84 tiles, in the lane and setup bands and the decoder. The layout
picture marks every cluster.

Nodes keep out of the macros with their 2 um halos, of a 5 um strip in
front of each macro's pin edge, where the hold buffers of the SRAM inputs
stand, and of a 5 um strip along each core edge with ports. A node in a
keep-out moves to the nearest free point, or is dropped if that is more
than half a pitch away (ten nodes over the SRAMs). The result is:

==============================  ===================================
clusters                        146 (94 on the grid, 52 centres)
spare cells                     2,190, 15 to a cluster
tie cells                       438, 3 to a cluster
area of spares and ties         293.8 um2, 2.66% of the logic area
largest distance to a spare     16.7 um (oai22), bound 19.3 um
==============================  ===================================

Ties and registers
~~~~~~~~~~~~~~~~~~

Each of the cluster's 37 inputs goes to one of its three TIELO cells, no
more than 16 to one, so that no repair step sees a fanout above the flow's
limit, and no input goes straight to a rail. The outputs stay open. The
spare register has its clock, scan input and scan enable tied low, so it
is on no scan chain and off the clock tree, and the scan check of the
floorplan leaves spares out of its counts. A fix that uses it joins its
clock pin to the nearest leaf net of the clock tree. That adds about 0.6 fF
and the wire to one leaf, which delays the registers on that leaf by a
fraction of a picosecond, so the fix has to time hold and skew on that leaf
again. The register then stays off the scan chains, and its faults are not
tested by scan.

Names and marking
~~~~~~~~~~~~~~~~~

=================================  ==========================================
object                             name
=================================  ==========================================
spare                              ``spare_c<cluster>_<kind>_<index>``
tie cell                           ``spare_c<cluster>_tie_<index>``
tie net                            ``spare_c<cluster>_low_<index>``
=================================  ==========================================

Clusters are numbered from 000 in the order of the grid. The spares, the
tie cells and the tie nets are marked dont_touch in the database, so that no
repair step removes or resizes them, and the cells are placed as FIXED, so
that no placement step moves them.

The ECO
~~~~~~~

``make eco-spare`` first checks that ``build/dmt_power/final.def`` is
release 1.1's (sha256 d421e31b...), keeps a copy as
``build/dmt_spare/start.def`` for the frozen check of sign-off, and runs in
``build/dmt_spare/`` on 8 threads. For each cluster it takes out whole runs
of abutting fill and decap cells, nearest first, until they hold twice the
cluster's width and one run holds its widest cell. It then creates the
cluster's cells at the node, ties their inputs, and lets the detailed
placer put them on the freed sites while every other cell is locked. The
stage stops if any cell of release 1.1 has moved. The tie nets are routed
by the router's incremental global and detailed routing, the rows are
filled again, and the result is extracted and timed in both modes.
``make check-spares`` judges the result (Checks).

Spares used by revision 2
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 made revision 2 of the ring registers from 22 spares of 7
clusters beside the ring node (``make eco-metal``, ``flow/eco_metal.tcl``):
8 nand2, 7 nor2, one inverter, 3 xor2 and 3 xnor2. A fix empties a cluster
of a kind whenever it takes that cluster's last spare of it, and most kinds
have one spare a cluster, so the change chooses each spare by its wire
length and by the logic that would then lie beyond the reach of 19.3 um.
It took the xor2 and xnor2 spares from centre clusters whose neighbours on
the grid are close. No logic cell is beyond 19.3 um of an unused spare of
any kind, and the worst reach of the unused spares is 17.66 um (xnor2),
against 16.71 um before (run record ``metal-1``). ``make
check-metal-spares`` reads the change's patch list, holds the used spares
to it and every other spare to the rules above, and reports the spares left
and their reach. The bound is judged on release 1.2's set (Design review,
section Review of the release 1.3 plan), and the reach of the spares left
is reported.

Hand-off views
--------------

``make views`` writes the views for chip integration into ``build/views``:

===================  ==========================================================
file                 contents
===================  ==========================================================
``dmt.gds``          the merged layout
``dmt.lef``          the abstract, with every used layer blocked over the die
``dmt.v``            the final netlist
``dmt_SS.lib``       timing model at SS, 0.63 V, 100 C
``dmt_FF.lib``       timing model at FF
``dmt_SS.spef``      parasitics of the final layout
``dmt_FF.spef``      parasitics of the final layout
``dmt_func.sdc``     the functional constraints as timed, port budgets resolved
``dmt_shift.sdc``    the shift constraints as timed
===================  ==========================================================

Each timing model is written in a session that reads only its own corner's
libraries, because with both corners loaded the fast model takes the slow
clock-to-output. The models are written from the functional constraints
without the ``set_driving_cell`` line, since the driving cell would
otherwise be counted into every arc. The kit has one set of extraction
rules, so the two SPEF files hold the same parasitics. The SRAM timing
rests on typical views, so every figure in the models that passes through
an SRAM is an estimate.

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
fails above 16. ``make fanout-routed`` runs it on the routed design
(``build/dmt/final.def``) and fails as well when there is none.

Speed grade
-----------

The speed grade of release 1.4 (Specification, section Speed grade) takes
release 1.3's place in the cluster. Its outline, pins, pin order, macro
placement and power grid are therefore release 1.3's, and the same scripts
find and place them. The outline comes from ``CORE_FROZEN_UM`` and not from
the synthesis at 892 ps, so a netlist that grows at the faster clock raises
the utilization instead of the core. Placement, the clock tree, repair and
routing are done again for 892 ps.

The frozen check of sign-off holds the result to release 1.3's final
layout. It keeps the ports, pins, pin order and outline and the M8 and M9
layers, and leaves out logic, placement and the clock tree, which are built
again.

Spare cells of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The speed grade gets spare cells of release 1.2's mix, under the rules of
section Spare cells (RVT, ties, names, marking, keep-outs and centre nodes
in the dense tiles), so that it can take the same kind of fix in metal
alone. The reach and the pitch are derived again for 892 ps. The budget is
5% of the period, 44.6 ps, and the wire model of section Reach and pitch
(delay in ps, D in um) is solved for D::

  2.18 D + 0.014 D^2 = 44.6
  D = (-2.18 + sqrt(2.18^2 + 4 x 0.014 x 44.6)) / (2 x 0.014) = 18.3 um

No logic cell of the speed grade may be further than 18.3 um (Manhattan,
centre to centre) from a spare of each kind. Release 1.2's pitch of 16.2 um
guarantees only 16.2 + 3 = 19.2 um, a detour of 47.0 ps. With the spread
of 3 um, the pitch is 18.3 - 3 = 15.3 um, rounded down to whole rows,
which gives 15.12 um (56 rows of 0.27 um). The plain grid then guarantees
15.12 + 3 = 18.12 um, and a tile with a centre node guarantees
7.56 + 3 = 10.56 um.

The spares of the speed grade are inserted during placement, after the
first global placement and the scan stitching and before the clock tree.
They are not added by an ECO on a routed layout as in release 1.2, so the
clock tree, repair and routing are built around them. The spare check
holds the speed grade's layout to the reach of 18.3 um.
