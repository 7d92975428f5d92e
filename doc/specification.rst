Specification
=============

``dmt`` is a displaced-micromesh tessellator for the geometry pipeline of a
GPU, one per graphics processing cluster. It takes base triangles and their
compressed height blocks from the front end and sends displaced
micro-triangles to primitive setup. It is one flat hard macro in ASAP7 with
six SRAMs, closed at 1.06 GHz (943 ps) at the SS corner (0.63 V, 100 C) with
5% on-chip variation, and checked for hold at FF as well.

What is seen at the ports, the number formats and the arithmetic are given
in the interface document (Interface). This document describes how the
block is built.

Units and data flow
-------------------

Data flows west to east. Every unit runs on ``clk`` except the ring node.

======================  ==========================================  =====================
unit                    role                                        memories
======================  ==========================================  =====================
``dmt_setup``           collects three beats, finds the edge and    none
                        interior levels, forms the lane constants
``dmt_decoder``         collects a block and rebuilds the height    writes the height
                        lattice coarse to fine                      store
``dmt_height_store``    two buffers of two banks each               four
                                                                    ``fakeram7_128x64``
``dmt_walker``          steps the lattice one level-3 subtriangle   none
                        at a time, issues sends
``dmt_lane``            height fetch and mapping, eight             reads the height
                        interpolators, displacement                 store
``dmt_assembler``       vertex window, boundary store, re-sends,    two
                        micro-triangles, credits, output registers  ``fakeram_256x128``
``dmt_ring``            ring node, configuration registers and the  none
                        crossing into the core
======================  ==========================================  =====================

Shared pieces sit behind wrappers: ``dmt_sram_128x64`` and
``dmt_sram_256x128`` around the SRAMs, ``dmt_clock_gate`` around the ASAP7
integrated clock gate with its test enable on ``scan_en``, ``dmt_sync`` for
two-flop synchronizers and ``dmt_reset_sync`` for the two reset
synchronizers. ``dmt_fma`` is the one fused multiply-add, parameterized by
format and by the width of its first operand.

Every flip-flop resets synchronously from the synchronized reset of its
clock domain, because ASAP7 has no scan flip-flop with an asynchronous reset.
Only the two reset synchronizers keep an asynchronous assert.

Setup to walker
---------------

Setup owns two banks of lane constants. It fills a free bank, then offers the
triangle on ``tri_valid`` with the bank number, the interior level, the three
edge levels (edge k in bits [3k+2:3k]), the canonical-order flags and the tag.
The walker takes it with ``tri_ready`` one triangle ahead, into a
one-entry hold, so that ``tri_ready`` comes from a register. After the
last send of the triangle has passed the last lane stage that reads
constants, the walker pulses ``bank_release`` with the bank number, and setup
may fill that bank again. Setup also sends the interior and micromap levels
to the decoder, one entry per triangle in order, as soon as it knows them.

The constants of a bank, as one vector of ``CONST_W`` = 1606 bits:

============  ==========================================================
bits          contents
============  ==========================================================
[127:0]       P0, position of vertex 0 as input
[255:128]     P1
[383:256]     P2
[447:384]     D0, direction of vertex 0 as input
[511:448]     D1
[575:512]     D2
[703:576]     E1 = P1 - P0, FP32
[831:704]     E2 = P2 - P0, FP32
[895:832]     F1 = D1 - D0, FP16
[959:896]     F2 = D2 - D0, FP16
[1087:960]    G0, edge 0: P of the canonical second end point minus P of
              the first, FP32
[1215:1088]   G1, edge 1
[1343:1216]   G2, edge 2
[1407:1344]   H0, edge 0: the same for directions, FP16
[1471:1408]   H1
[1535:1472]   H2
[1567:1536]   height scale s
[1599:1568]   height bias b
[1602:1600]   flip, bit k for edge k: set when the canonical first end
              point is the edge's second vertex in triangle order
[1605:1603]   interior level L
============  ==========================================================

Edge k runs from vertex k to vertex (k+1) mod 3. Each difference is one
``fma(1, Q, -P)`` per component.

Decoder and height store
------------------------

Buffer b of the height store is SRAMs 2b (bank 0) and 2b+1 (bank 1). A
lattice of level L is stored in row-major order of its own coordinates: the
vertex (i, j) has index ``j(2^L+1) - j(j-1)/2 + i``, five 11-bit heights go
to a 64-bit word (index n in word n/5, bits [11(n mod 5)+10 : 11(n mod 5)]),
and word w lies in bank w[0] at address w[6:1]. Bits [63:55] of a word are
zero. A level-5 lattice fills 113 words.

The decoder writes the buffer that it owns through ``dec_en``, ``dec_we``,
``dec_addr`` and ``dec_wdata`` (bank 0 in the low half of each vector) and
may read it back on ``dec_rdata`` one cycle after a read. When a lattice is
complete it offers it on ``hs_valid`` with ``hs_buf``, the walker takes it
with ``hs_ready`` when it starts the matching triangle, and pulses
``hs_release`` with the buffer number once the lane has made its last read
of it. The decoder touches a buffer only between its release and its next
offer, so the decoder and the lane never address one buffer in the same
cycle.

A bank's chip enable is high only in a cycle in which the bank is written,
or read for the lane or for the decoder. The banks hold their read data
until the next read, so an enable in any other cycle only spends power.
While the block holds no base triangle and no block, every chip enable is
low. The testbench fails a run in which a bank is read at one address 32
cycles in a row, as an enable held high while idle does (Verification,
section Memory enables).

Lane
----

The lane takes one send per cycle from the walker's issue registers and
gives its displaced position nine cycles later on ``out_valid``,
``out_pos`` and ``out_tag``. It never stalls. The issue fields are:

=================  ==============================================================
field              meaning
=================  ==============================================================
``issue_valid``    a send is issued
``issue_bank``     constants bank
``issue_kind``     0 interior vertex, 1 vertex inside an edge, 2 corner
``issue_index``    the edge or the corner number
``issue_u``        interior: i; edge: the numerator n of t = n / 2^L, counted
                   from the canonical first end point
``issue_v``        interior: j
``issue_level``    L
``issue_hbuf``     height buffer
``issue_hword``    word of the vertex's height in that buffer
``issue_hpos``     position of the height in the word, 0 to 4
``issue_tag``      carried unchanged to ``out_tag``
=================  ==============================================================

Stages 1 to 3 form ``fma(u, E1, P0)`` (or ``fma(t, G, PA)`` for an edge
vertex), stages 4 to 6 ``fma(v, E2, ...)``, and stages 7 to 9 the
displacement, with the direction formed alongside in FP16. The height word
is read in stage 1 and the mapped height is ready before stage 7. Corners
pass their input position and direction through the first six stages
unchanged.

Lane latency
------------

A send is decided in cycle D and held in the walker's issue registers in
D + 1. The lane's output register holds it in D + 10 and the vertex port
register in D + 11. The lane latency is therefore 11 cycles: issue 1,
interpolation 6, displacement 3 and the port register 1. A re-send from the
boundary store reaches its port in the same D + 11.

A credit pulse at the port in cycle C is registered in C + 1 and counted in
C + 2, when it can take part in an issue decision. A vertex credit loop is
therefore 14 + R cycles, where R is the number of cycles that primitive
setup adds after the cycle that follows the beat on its port. The 16
credits of ``vtx0`` sustain one level-4 base triangle every 153 cycles for
R of 2 or less (Interface, section Credits and slots).

Configuration and resets
------------------------

Each base triangle takes the core's copy of ``TARGET`` once, when its beat 2
is accepted, and uses it for all three edges. ``TARGET`` may be written
only while no base-triangle beat is being accepted; ``STATUS`` bit 3 shows
the ring side when the core holds the value written, and the front end
offers the next beat only after it has read 0 there. The reference model
takes one ``TARGET`` for each stream of triangles, which is this rule.

The front end, like primitive setup, is reset by ``rst_n`` and restarts
both streams at the first beat of a triangle and of its block. Every
flip-flop with a reset runs on the free clock of its domain, except
``TARGET``, whose clock gate the ring reset opens, so a reset reaches every
unit whether or not its clock gate is open (Clocks and resets).

Revision 2
----------

Release 1.3 is revision 2 of the block. Its ring reads ``ID`` as 0x444D5402
and has a read-only ``CAPS`` register at 0x03 (0x00004051: one vertex lane,
micromap levels up to 5, a 64-slot vertex window), so that software reads
what the block was built with. Nothing else changes: not the pins, the data
path, the core's timing or its clocks (Interface, section Revision 2). The
released RTL stays revision 1, because releases 1.0 to 1.2 are rebuilt from
it, and revision 2 is a patch in ``eco/`` that the build applies to a copy.

Speed grade (release 1.4)
-------------------------

Release 1.4 is a second product built beside release 1.3. It is revision 2
of the block, with the same function, closed at 1.12 GHz for the faster GPU
of the family. It goes into the same cluster slot as release 1.3. The RTL
and the testbench are revision 2's, made from the same patches in
``eco/``, and only the clock changes. Every cycle count therefore stays as
it is. The lane latency is 11 cycles against the bound of 14, a level-4
base triangle takes 153 cycles, and credits and resets behave as in
revision 2. ``ID`` still reads 0x444D5402.

The speed grade is a full implementation from synthesis at 892 ps, signed
off by its own configuration ``dmt-fast``. Its limits against those of
release 1.3:

==========================================  ======================  ======================
target                                      release 1.3             release 1.4
==========================================  ======================  ======================
core clock                                  943 ps                  892 ps (1.121 GHz)
uncertainty, setup and hold                 28 ps, 8 ps             28 ps, 8 ps
longest ``set_max_delay``                   943 ps                  892 ps
port budget, ``bt_``                        420 ps                  420 ps
port budget, ``cb_``                        500 ps                  500 ps
port budget, ``vtx`` and ``tri`` ports      380 ps                  380 ps
port budget, ring                           1.6 ns                  1.6 ns
ring clock, scan shift                      4 ns, 10 ns             4 ns, 10 ns
SRAM power for the static drop,             5 mW, 2 mW              5.3 mW, 2.12 mW
256x128 and 128x64
static drop per rail                        3%                      3%
power at the workload (goal)                57.0 mW                 63.0 mW
outline, pins, pin order, M8 and M9 straps  release 1.3's           release 1.3's
insertion delay, skew                       350 ps, 80 ps           350 ps, 80 ps
SLVT share                                  28%                     28%
lane-register fanout                        16                      16
spare reach, grid pitch                     19.3 um, 16.2 um        18.3 um, 15.12 um
==========================================  ======================  ======================

The clock is 892 ps because a period of 893 ps would sign off only
1.1198 GHz, below the 1.12 GHz of the product. The resets and both clock
crossings are bounded by one core period, as in release 1.3 (Clocks and
resets, section Speed grade). The SRAM power for the static drop is scaled
with the clock (5 x 943 / 892 = 5.29 mW and 2 x 943 / 892 = 2.11 mW,
rounded up). The spare reach and pitch are derived in the floorplan
document (Floorplan, section Speed grade).

The port budgets stay in picoseconds. Most of the delay outside the block
is the neighbour's clock-to-output and the wire along the cluster spine,
and neither becomes shorter with the period. For example, the front end
still delivers ``bt_data`` 420 ps after its clock edge. The block's own
share of each port path therefore shrinks by the whole 51 ps.

The power goal is derived from release 1.0 at the workload, which
sign-off read as 58.06 mW with 1.63 mW of leakage (run record
``release-1.0``):

#. Dynamic power. Release 1.0's 58.06 - 1.63 = 56.43 mW scales with the
   clock to 56.43 x 943 / 892 = 59.66 mW.
#. Leakage. Leakage does not follow the clock, but it grows with the SLVT
   share by about 57 nW for each SLVT cell at SS. In release 1.0, 14.61%
   of its 74,308 cells were SLVT. At the cap of 28%, 9,950 more cells
   would be SLVT, which adds about 0.57 mW, and the leakage reaches about
   2.2 mW.
#. Margin. The goal of 63.0 mW leaves about 1.1 mW (63.0 - 59.66 - 2.2)
   for the faster cells that synthesis at 892 ps chooses and for the spread
   between layouts, which was 0.8 mW among release 1.0's last three.

The bench's core clock defaults to 943 ps, so the speed grade's design
description passes ``+period_ns=0.892`` to every bench run. The workload
run then gives the activity for power at 1.12 GHz, and the reset and ring
runs see the new ratio of the two clocks. You can confirm the period in
the run line that the bench prints at the start of each run, which reads
``clk 0.892 ns``.

Unit documents
--------------

Each unit has a document of its own under ``doc/units/``: setup (Setup
unit), the decoder and height store (Height decoder and height store), the
lane (Vertex lane), the walker (Walker), the assembler (Assembler) and the
ring (Ring node). Clocks, resets, crossings, modes and the derivation of the
port budgets are in the clocking document (Clocks and resets), and the core size,
bands, macros, pins, power grid and clock tree in the floorplan document
(Floorplan).

Size
----

The first synthesis of the full RTL counted 62,681 cells with ``LANES`` at
1, against the estimate of about 52,000 placed cells. The revision with
``STATUS`` bit 3 synthesizes to 65,352 cells, and its routed design places
78,079. A second lane would add about 38,000 cells, so ``LANES`` stays at 1,
the value whose count lies nearest the estimate. From revision 2 the
ring's ``CAPS`` register reports the lane count, and elaboration stops with
an error for any other value of ``LANES``. The count by unit is in
the run record of the first synthesis (``runs/``).
