Integration
===========

``dmt`` is delivered as one flat hard macro for each graphics processing
cluster, in two products of revision 2: release 1.3 at 1.06 GHz and its
speed grade, release 1.4, at 1.12 GHz (section The speed grade (release
1.4)). This document gives what you need to place, power, clock and
connect it. The ports and their protocols are specified in the interface
document (Interface), and the port budgets in the clocking document (Clocks
and resets, section Port budgets). Figures name the run that gave them.
The layout of release 1.3 is release 1.2's routed layout with the ring's
read mux changed in metal alone (section Changes in release 1.3). The layout
of release 1.2 is release 1.1's routed layout with the spare cells of the
floorplan document added (Floorplan, section Spare cells).
Release 1.1 is release 1.0's layout, run ``final-9`` built again, with the
power recovery ECO applied to it. The release run ``release-1.3`` built all
four from a clean checkout, signed off release 1.3's layout, and wrote its
views and read them back.

The speed grade (release 1.4)
-----------------------------

Release 1.4 is a second product: revision 2 of the block at 1.12 GHz
(892 ps), for the faster part of the GPU family. It takes release 1.3's
slot in the cluster. Its function, registers and cycle counts are release
1.3's (Interface, section Revision 2), and only the clock changes. Its
layout is a new implementation from synthesis at 892 ps, so you get a set
of views of its own, with the same file names, from ``make views`` in
``build/views_fast/`` (release 1.3's stay in ``build/views/``). The
release run ``release-1.4`` wrote both sets and read them back.

What stays as in release 1.3:

- The outline, the pins with their shapes, layers and order, and the M8
  and M9 supply straps. The sign-off frozen check of
  ``signoff/dmt_fast.toml`` holds them to release 1.3's routed layout, and
  ``dmt.lef`` of the speed grade is the same file as release 1.3's, so a
  cluster floorplan made for release 1.3 takes the speed grade unchanged.
- The feed points of the cluster grid and the share of the drop: the
  block drops 2.15% (13.6 mV) with the SRAMs at 5.3 and 2.12 mW, against
  the 3% that it shares with the cluster grid.
- The port budgets in picoseconds (420, 500 and 380 ps, and 1.6 ns on the
  ring), so the block's own part of each port path is 51 ps shorter, and
  your side of each path keeps its time.

What differs:

- ``dmt.gds``, ``dmt.v`` and both SPEF files are those of the new layout.
  Its cells, nets, scan chains and spare cells have their own names and
  places, so take the speed grade's ``dmt.v`` and GDS together, and never
  mix them with release 1.3's.
- ``dmt_SS.lib`` and ``dmt_FF.lib`` are timed at 892 ps. The clock-tree
  arcs move by a few picoseconds:

  ==========  ============  ==================  ==================
  model       clock         release 1.3 (ps)    release 1.4 (ps)
  ==========  ============  ==================  ==================
  SS          ``clk``       264.6 to 311.6      264.8 to 306.1
  SS          ``ring_clk``  279.5 to 312.3      286.6 to 319.0
  FF          ``clk``       160.7 to 192.0      158.8 to 188.0
  FF          ``ring_clk``  158.4 to 176.4      161.8 to 179.6
  ==========  ============  ==================  ==================

  The minimum period of ``clk`` in the SS model is 869.9 ps, against the
  892 ps clock. The port budgets count from the mean arrival at the
  block's registers, 283.2 ps at SS and 172.7 ps at FF for ``clk``, and
  305.5 ps and 171.9 ps for ``ring_clk``. Balance the spine to these.
- ``dmt_func.sdc`` creates ``clk`` at 892 ps and bounds the resets and
  both crossings at 892 ps. ``dmt_shift.sdc`` is timed as in release 1.3.
- The block draws 62.325 mW at SS on the testbench's workload at
  1.12 GHz, of which 1.908 mW is leakage, against the goal of 63.0 mW
  (56.972 and 1.291 mW in release 1.3). 17.05% of its cells are SLVT.
- The clock check measured 329.2 ps of insertion delay at the latest SRAM
  clock pin and 29.9 ps of skew at SS (334.9 and 30.1 ps in release 1.3).

Sign-off slack at 892 ps is +22.7 ps in setup at SS and +6.5 ps in hold at
FF (shift mode), and the views give the same slacks within 0.9 ps
(``fast-9``). Read ``CAPS`` as in release 1.3; nothing in the ring tells
the two speed grades apart, so the cluster netlist must name the views of
the grade that it is built for.

Changes in release 1.3
----------------------

Release 1.3 is revision 2 of the block, made in metal alone on release 1.2's
routed layout. Two ring registers change, and nothing else does:

==========  ======  ==============  ==========================================
register    addr    release 1.2     release 1.3
==========  ======  ==============  ==========================================
``ID``      0x00    0x444D5401      0x444D5402
``CAPS``    0x03    reads zero      0x00004051: one vertex lane, micromap
                                    levels up to 5, a 64-slot vertex window
==========  ======  ==============  ==========================================

Read ``CAPS`` for the lane count rather than assume it (Interface, section
Revision 2). Nothing changes at the pins: the ports, the outline, the pin
shapes and their order, the clock tree, the scan chains, the supply straps
and the place and size of every cell stay as in release 1.2, and the frozen
check of ``signoff/dmt_metal.toml`` holds them, and every base layer, to
release 1.2's routed layout. 22 spare cells of 7 clusters beside the ring
node are wired into the ring's read mux, and only metal and via layers
change. The views change with them:

- ``dmt.gds``, ``dmt.v`` and the two SPEF files are new. In ``dmt.v`` the
  22 spares are connected, and the new nets are named ``rev2_<function>``.
  Take all of them together. The spare names are unchanged, so a netlist of
  the cluster must take the new ``dmt.v`` and not keep release 1.2's.
- ``dmt_SS.lib`` and ``dmt_FF.lib`` are written again. The change is
  inside the ring domain, behind registers, and the port arcs move by at
  most 2.4 ps at SS and 1.2 ps at FF (the clock to ``bt_ready`` and the
  checks at ``scan_in``), where the extraction of the wires around the
  change moved. The minimum period of ``ring_clk`` rises from 582 to 689 ps
  at SS (295 to 348 ps at FF), from the new paths through the spares,
  against its period of 4 ns.
- ``dmt_func.sdc`` and ``dmt_shift.sdc`` hold the same budgets, counted
  from another reference register near the mean clock arrival
  (``u_setup.u_bank1.bank_position_n[112]`` in place of
  ``u_decoder.g_beat[0].data[45]``).
- ``dmt.lef`` is the same file as in release 1.2.

These differences come from views of both releases written with the same
commands (run record ``release-1.3``).

A cluster netlist that instantiates ``dmt`` with ``LANES`` other than 1 now
stops at elaboration. Every one of the twelve copies takes the new GDS.

Changes in release 1.2
----------------------

Nothing changes at the pins. The ports, the outline, the pin shapes and
their order, the clock tree, the scan chains, the supply straps and the
place and size of every cell of release 1.1 stay as they were, and the
frozen check of ``signoff/dmt_spare.toml`` holds them to release 1.1's
routed layout. The ECO adds 2,190 spare cells and 438 tie cells in 146
clusters, on sites that held fill and decap cells, and routes their tie
nets. The views change with them:

- ``dmt.gds``, ``dmt.v`` and the two SPEF files are new, and carry the
  spare and tie cells (``spare_c<cluster>_<kind>_<index>``) and the tie
  nets (``spare_c<cluster>_low_<index>``). Take all of them together.
  Keep the spares in any netlist of the cluster, since a later fix in
  metal alone will use them.
- ``dmt_SS.lib`` and ``dmt_FF.lib`` are written again. No spare reaches a
  port, so the arcs stay those of release 1.1 within 1.2 ps (the latest
  output of ``bt_ready`` at SS), where the router moved wires aside. The
  clock's insertion delay is unchanged (section Clocks).
- ``dmt.lef`` is the same file as in release 1.1, since the outline, the
  pins and the obstructions are unchanged.
- ``dmt_func.sdc`` and ``dmt_shift.sdc`` hold the same budgets, counted
  from another reference register near the mean clock arrival
  (``u_decoder.g_beat[0].data[45]`` in place of
  ``u_lane.component[0].u_pos_first.s1_exp[0]``).

The spares leak 2.8 uW at SS, and the block draws 56.971 mW on the workload
instead of 56.965 mW (section Power). A later fix that uses the spares
changes the metal of the macro, so every one of the twelve copies gets it,
and the views are delivered again.

Changes in release 1.1
----------------------

Nothing changes at the pins. The ports, the outline, the pin shapes and
their order, the clock tree with its places and sinks, the scan chains and
the supply straps are those of release 1.0, and the frozen check of the
ECO's sign-off configuration (``signoff/dmt_power.toml``) holds them to
release 1.0's routed layout. The ECO changes cells only: threshold
voltages and drive strengths, and hold buffers taken out, moved or added,
with their nets routed again. The views change with them:

- ``dmt.gds``, ``dmt.v`` and the two SPEF files are new. Take all of them
  together, since the netlist and the parasitics name the new cells.
- ``dmt_SS.lib`` and ``dmt_FF.lib`` are written again from the new
  layout. The port arcs and the clock latency move by the figures given
  below, and the block still meets every port budget of the clocking
  document. The input arcs of ``bt_valid`` and ``cb_valid`` ask up to
  60 ps more setup at SS than in release 1.0, because the ECO slowed
  paths behind them that had slack, and hold and the output arcs move by
  a few ps (section Clocks).
- ``dmt.lef`` is the same file as in release 1.0, since the outline, the
  pins and the obstructions are unchanged.
- ``dmt_func.sdc`` and ``dmt_shift.sdc`` hold the same budgets, but count
  them from another reference register near the mean clock arrival
  (``u_lane.component[0].u_pos_first.s1_exp[0]`` in place of
  ``u_decoder.g_beat[1].data[80]``), since the netlist names its clock pin.

The block draws 56.965 mW on the workload at SS (run ``release-1.1``) instead of 58.06 mW
(section Power), and its setup slack at SS is +2.9 ps instead of
+18.8 ps, since the ECO spends slack for power.

Views
-----

``make views`` writes the hand-off views from the routed database into
``build/views/`` and then runs ``make check-views``, which reads every view
back and holds it to the plan (run ``release-1.2``). The abstract is read
in openroad, the GDS in KLayout and the models in OpenSTA. The block and
the constraints are timed in the router's timer, since OpenSTA drops the
checks of the clock gates (section Views).

=====================  ====================================================
file                   contents
=====================  ====================================================
``dmt.gds``            the merged layout, with the SRAMs as empty cells
``dmt.lef``            the abstract: outline, pins, supply straps and
                       obstructions
``dmt_SS.lib``         timing model at SS (0.63 V, 100 C)
``dmt_FF.lib``         timing model at FF
``dmt.v``              the final netlist, flat, with the scan chains
``dmt_SS.spef``        parasitics of the final layout
``dmt_FF.spef``        the same parasitics, since the kit has one set of
                       extraction rules
``dmt_func.sdc``       functional constraints as signed off, stand-alone
``dmt_shift.sdc``      scan shift constraints as signed off, stand-alone
=====================  ====================================================

Each timing model is written in a session that loads only its own corner,
from the functional constraints without the port driving cell, so that the
driver is not counted into every arc. The two SDC files name only the
netlist's own ports, pins and cells and the kit's libraries, and source no
other file. Read on ``dmt.v`` and the SPEF of the corner, they give the
sign-off slack of both modes at SS and FF within 4.0 ps (``release-1.2``):

=============  =====  ============  =============
mode, corner   check  views (ps)    sign-off (ps)
=============  =====  ============  =============
func, SS       setup  +1.1          +2.8
func, SS       hold   +18.6         +18.5
func, FF       setup  +196.4        +200.4
func, FF       hold   +7.5          +7.5
shift, SS      setup  +4,805.7      +4,805.7
shift, SS      hold   +18.6         +18.5
shift, FF      setup  +4,916.9      +4,918.5
shift, FF      hold   +7.5          +7.5
=============  =====  ============  =============

The port budgets count from a reference register near the mean clock
arrival. The SDC files fix the one found at SS, while sign-off finds one
again at each corner, so port paths may differ by that register's distance
from the mean arrival (up to 3.3 ps here). Time the SDC files in a timer
that passes the clock through a clock gate whose test enable is held at 1.
OpenSTA does not: in shift it leaves every register behind a gate untimed,
and it drops the gates' enable checks.

Placement
---------

The macro is a rectangle of 207.792 by 131.76 um (27,378.7 um2), class
``BLOCK``, with its origin at the lower left corner. Place it unrotated
(``R0``). The pins are planned for the front end to the west, primitive
setup to the east and the ring along the south, and ``clk`` at the
southwest corner. A flipped placement moves each group to the opposite
edge.

The abstract blocks every metal layer from M1 to M9 over the whole
outline, so route nothing across the macro. Signals reach the pins from
outside the outline on the pin's own layer. Inside the macro, signals use
M1 to M7 and the supply straps M8 and M9. The block's own cells stop
2.16 um inside the west, east and north edges and 2.43 um inside the south
edge.

Keep standard-cell rows at least 2 um away from the outline, as the block
does around its own SRAMs. Do not leave a strip of rows narrower than
14 um between the macro and another macro or the core edge, because such
rows get no tap cells. Each input goes straight into a flip-flop and each
output comes straight from one, so place the front end's and primitive
setup's port registers near their edges: the budgets of the clocking
document leave them 420 ps (``bt_``), 500 ps (``cb_``) and 380 ps
(``vtx``, ``tri`` and the credits) of the 943 ps cycle.

Pins
----

All signal pins lie on the outline, each on its own track. Each interface
takes the stretch of its edge given below, and the two layers of an edge
alternate from pin to pin. Read the exact coordinates from the ``PIN``
shapes in ``dmt.lef``, because the stretches below are those of
``release-1.0``, unchanged in ``release-1.1`` and ``release-1.2``, and move with the layout. The abstract has 767 signal
pins: 195 on M4 and 195 on M6 on the west edge, 162 and 162 on the east
edge, and 27 on M5 and 26 on M7 on the south edge.

=================  =======================================================================  ===  ====  =====  ======  ==================
interface          ports                                                                    dir  pins  edge   layers  stretch (um)
=================  =======================================================================  ===  ====  =====  ======  ==================
core clock         ``clk``                                                                  in   1     west   M6      y = 4.4
core reset         ``rst_n``                                                                in   1     west   M4      y = 6.4
compressed blocks  ``cb_valid``, ``cb_data[127:0]``                                         in   129   west   M4, M6  y = 6.7 to 47.6
compressed blocks  ``cb_ready``                                                             out  1     west   M4, M6  among the above
base triangles     ``bt_valid``, ``bt_data[255:0]``                                         in   257   west   M4, M6  y = 48.0 to 129.4
base triangles     ``bt_ready``                                                             out  1     west   M4, M6  among the above
triangle port 1    ``tri1_valid``, ``tri1_data[23:0]``                                      out  25    east   M4, M6  y = 2.6 to 12.4
triangle port 1    ``tri1_credit``                                                          in   1     east   M4, M6  among the above
triangle port 0    ``tri0_valid``, ``tri0_data[23:0]``                                      out  25    east   M4, M6  y = 12.8 to 22.7
triangle port 0    ``tri0_credit``                                                          in   1     east   M4, M6  among the above
vertex port 1      ``vtx1_valid``, ``vtx1_data[133:0]``                                     out  135   east   M4, M6  y = 23.1 to 76.0
vertex port 1      ``vtx1_credit``                                                          in   1     east   M4, M6  among the above
vertex port 0      ``vtx0_valid``, ``vtx0_data[133:0]``                                     out  135   east   M4, M6  y = 76.4 to 129.4
vertex port 0      ``vtx0_credit``                                                          in   1     east   M4, M6  among the above
ring               ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[15:0]``, ``ring_clk``  in   19    south  M5, M7  x = 13.5 to 92.6
ring               ``ring_out_valid``, ``ring_out_data[15:0]``                              out  17    south  M5, M7  among the above
scan               ``scan_en``, ``scan_in[7:0]``                                            in   9     south  M5, M7  x = 106.3 to 182.9
scan               ``scan_out[7:0]``                                                        out  8     south  M5, M7  among the above
=================  =======================================================================  ===  ====  =====  ======  ==================

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps: 38 of
``VDD`` and 37 of ``VSS``, 1.2 um wide, 5.4 um apart on each net and
alternating, from y = 2.39 to 129.64 um (``release-1.2``). Connect the
cluster grid to them from above, through V9 from the Pad layer. The
abstract blocks M9 between the straps.

The specification allows a static drop of 3% on each rail at SS, shared
between the block and the cluster grid, since their drops add. The block's
share was computed with the cluster grid represented by feed points on
every fourth strap of each net (21.6 um apart) and every 21.6 um along the
strap, 60 points a net, whose coordinates stand under ``[power]`` in
``signoff/dmt_common.toml`` (``release-1.2`` checks that each lies on a pin of
its net). With the SRAMs at 5 mW for each ``fakeram_256x128`` and 2 mW
for each ``fakeram7_128x64``, the block drops 2.04% on ``VSS`` and 2.02%
on ``VDD`` (12.8 mV at ``u_height_store.u_buf1_bank0``, ``release-1.2``). The
cluster grid must therefore deliver the supply to these points within
0.96% of 0.63 V, about 6 mV. Feed the straps at this pitch or closer,
because a sparser feed raises the block's share. The block draws 56.971 mW at SS
on the testbench's workload, against 56.965 mW in release 1.1 and 58.06 mW
in release 1.0, and leaks 1.291 mW of it, against 1.288 mW and 1.63 mW
(``release-1.2``). The drop is that of
release 1.0 to 0.01%, since the SRAMs, whose figures the specification
fixes, draw most of the power and sit where the drop is largest.

Clocks
------

``clk`` (943 ps) enters at the southern end of the west edge and drives a
tree inside the block. The timing models state its insertion delay, from
the pin to the register and SRAM clock pins, as a pair of clock-tree
arcs. At an input slew of 0 ps, without on-chip variation:

==========  ============  ==================  ==================
model       clock         earliest sink (ps)  latest sink (ps)
==========  ============  ==================  ==================
SS          ``clk``       264.6               311.6
SS          ``ring_clk``  279.4               312.2
FF          ``clk``       160.7               192.0
FF          ``ring_clk``  158.4               176.4
==========  ============  ==================  ==================

The port budgets count from the mean clock arrival at the block's
registers, so the front end and primitive setup must be clocked at that
latency. Balance the cluster spine so that their port registers see the
clock when the block's registers do, on average 282.0 ps after the edge at
``clk`` at SS and 173.0 ps at FF, with on-chip variation (``release-1.2``).
``ring_clk`` passes eleven buffers at its pin, which bring its registers
near the latency of ``clk``, on average 300.6 ps at SS and 169.8 ps at FF,
and the budgets of the ring ports count from that arrival. The
specification limits the insertion delay to 350 ps at SS, and the clock
check measured 334.9 ps at the latest SRAM clock pin
(``u_height_store.u_buf1_bank1``) with 5% on-chip variation and the port
driver (``release-1.2``).

Time the block by its models with propagated clocks and the same 5%
on-chip variation as its sign-off (``set_timing_derate -early 0.95 -late
1.05``). The models hold the variation in their setup and hold tables but
not in their clock-to-output arcs, and only with the derate do those arcs
give the block's own figures. Read so, each port agrees with the flat
netlist to 0.52 ps or better when both are timed with the clock gates'
enable checks (``release-1.2``). Measured from the edge at ``clk``, at
0 ps slew and 10 fF:

==================  =====  ===============  ===============  ===============  ===============
port                dir    SS setup or      SS hold or       FF setup or      FF hold or
                           latest out (ps)  earliest out     latest out       earliest out
==================  =====  ===============  ===============  ===============  ===============
``bt_valid``        in     175.9            206.7            60.4             136.4
``bt_ready``        out    644.9            454.6            358.4            252.9
``cb_valid``        in     94.2             198.9            24.1             133.5
``cb_ready``        out    642.7            452.9            351.2            254.3
``vtx0_valid``      out    486.0            417.3            268.1            234.3
``tri0_valid``      out    481.8            410.0            265.4            231.1
``vtx0_credit``     in     -127.0           209.4            -92.1            140.5
``ring_in_valid``   in     -93.6            215.6            -65.1            132.0
``ring_out_valid``  out    499.2            425.1            260.5            226.6
==================  =====  ===============  ===============  ===============  ===============

The ring ports count from the edge at ``ring_clk``. The models give the
figures of every other port.

The hold figures of the inputs are positive because the block's registers
take the clock 280 to 300 ps after the pin at SS. ``ring_clk`` runs at
250 MHz and is asynchronous to ``clk``. Every crossing has its own
synchronizer in the block, so the two clocks need no relation at the
cluster.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released inside the block on the second rising edge of their own clock
after the pin rises. ``bt_ready`` and ``cb_ready`` fall as soon as
``rst_n`` is asserted, and the ring input accepts nothing during a ring
reset.

Reset primitive setup and the front end by the same ``rst_n`` as the block.
The credit counters restart at ``CREDITS`` (16), the depth of primitive
setup's buffers, and credit pulses during the reset are ignored. After a
core reset the front end must restart both streams at their boundaries:
the first beat accepted is beat 0 of a new base triangle and the first
beat of a new block, and the first triangle pairs with the first block. A
beat held offered across the reset is dropped. ``bt_ready`` stays low after
a core reset until the core has fetched ``TARGET`` from the ring side.

A ring reset alone clears the ring node and resets ``TARGET``, and leaves
``STATUS`` bits 0 to 2 as they were. It delivers the default ``TARGET`` to
the core, which keeps working. Write ``TARGET`` only while you offer no
base-triangle beat, after any beat of a triangle: stop offering before the
write, read ``STATUS`` until bit 3 is 0, and only then offer the next beat.
Otherwise neighbouring triangles may use different values and leave cracks
along their shared edges (Specification, section Configuration and
resets).

Ring
----

The node is one hop of the cluster's register ring on ``ring_clk``. A
message is three 16-bit flits in consecutive cycles (header, low and high
data half) and must not be broken by an idle cycle. Every message leaves
on ``ring_out`` exactly three ``ring_clk`` cycles after it came in, and
``ring_out_data`` is zero while ``ring_out_valid`` is low. A message whose
response bit is clear and whose hop count is zero is for this node, which
applies the write or answers the read in place and sets the response bit.
A message with a clear response bit and a non-zero hop count leaves with
the hop count one lower. A message for the n-th node after the sender,
counted from 0, therefore carries a hop count of n, and the node's place
in the daisy chain sets the hop count that software uses for it. The registers
(``ID`` at 0x00, ``TARGET`` at 0x01, ``STATUS`` at 0x02) are listed in the
interface document (Interface, section Register ring).

Scan
----

The block has eight scan chains from ``scan_in[n]`` to ``scan_out[n]``,
stitched by location after placement (``flow/scan_stitch.tcl``). The scan
flop of the kit has only an inverted output, so a chain of odd length
inverts the pattern.

=======  ======  ===========================================  =========
chain    flops   clocks                                       output
=======  ======  ===========================================  =========
0        1,645   ``clk``, from the core reset synchronizer    inverted
1        1,645   145 on ``ring_clk`` from the ring reset      inverted
                 synchronizer, a lockup latch, then 1,500 on
                 ``clk``
2 to 7   1,644   ``clk``                                      as shifted
=======  ======  ===========================================  =========

The lengths and polarities are those of the released layout, as traced by
``scripts/scan_chains.py`` and shifted through every chain by ``make
scan-shift`` (``SCAN PASS`` in ``release-1.2``). The layout's own scan
report gives them again on every build. To shift, hold ``scan_en`` high, hold
``rst_n`` and ``ring_rst_n`` high, and run both clocks at 10 ns in phase
from one source. The lockup latch (``scan_lockup_*``, a ``DLLx1``) keeps
chain 1 correct where it passes from ``ring_clk`` to ``clk``. In shift
every port has 4 ns outside the block (``dmt_shift.sdc``), ``scan_in[1]``
is timed against ``ring_clk`` and every ``scan_out`` against ``clk``. The
shift mode signs off with 4.8 ns of setup slack and 18.5 ps of hold slack
at SS, and 7.5 ps of hold slack at FF (``release-1.2``). The views give
these figures again within the tolerance of section Views. Hold
``scan_en`` low in functional mode.

What the figures rest on
------------------------

- The SRAMs have typical timing views only. Their cells are derated by 10%
  instead of 5%, and every figure that passes through them is an estimate.
  No port path passes an SRAM, but the models' minimum period and the
  clock-tree arcs count the SRAM clock pins and paths.
- The kit has no layout for ``fakeram7_128x64`` and ``fakeram_256x128``,
  so ``dmt.gds`` holds them as empty cells of those names (four and two
  instances). Before you run DRC or LVS on the cluster, replace them with
  the layouts of the memories that they stand for, matching the platform's
  abstracts ``fakeram7_128x64.lef`` and ``fakeram_256x128.lef`` in outline,
  signal pins on M4 and supply pins.
- The kit has no antenna rules, so no antenna check was made, and no
  device-level LVS deck: LVS traces the metal to the cells' pins only. The
  DRC deck samples the die. It ran on 59 of the 294 windows in
  ``release-1.0``, ``release-1.1`` and ``release-1.2``.
- The timing models are generated by the timer from the routed block, not
  characterized by circuit simulation.
