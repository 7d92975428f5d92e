Walker
======

The walker ``dmt_walker`` steps through the height lattice of each base
triangle and decides, once per cycle, which vertices to send. A vertex that
is computed for the first time goes through the lane and leaves on ``vtx0``.
This is a fresh send. A vertex that an earlier subtriangle of the same base
triangle has already produced is read back from the boundary store and
leaves on ``vtx1``. This is a re-send. Both kinds reach their port exactly 11
cycles after the cycle in which the walker decides to issue them, as
*Specification*, section "Lane latency" requires.

The walker takes a triangle from setup (``tri_valid``, ``tri_ready``) and
its lattice from the decoder (``hs_valid``, ``hs_ready``) in the same cycle,
into a hold of one entry. The held triangle starts as soon as the walk of the
previous one emits its last vertex, so you see no gap on ``vtx0`` between
base triangles when setup and the decoder keep up. Note that the walker
therefore takes a triangle while the one before it is still being walked.

Walk order
----------

A triangle of interior level L up to 3 is walked as one pass over its whole
lattice. At levels 4 and 5 the lattice is cut into level-3 subtriangles of
side 8. An upright subtriangle U(a, b) has its corner at (8a, 8b), and the
inverted subtriangle V(a, b) lies between U(a, b) and U(a + 1, b). The walker
takes them in strips of constant b, from b = 0 upward and from left to right
along a strip, so each subtriangle follows those whose boundaries it
shares:

=====  ==========================================================
level  passes
=====  ==========================================================
4      U(0,0) V(0,0) U(1,0), then U(0,1)
5      U(0,0) V(0,0) U(1,0) V(1,0) U(2,0) V(2,0) U(3,0), then
       U(0,1) V(0,1) U(1,1) V(1,1) U(2,1), then U(0,2) V(0,2) U(1,2),
       then U(0,3)
=====  ==========================================================

After the subtriangles come the stitch passes, one for each edge whose level
e is below L - 3, in the order edge 0, 1, 2.

Each pass sends all its vertices into consecutive slots of the 64-slot
window, counted on from the last slot of the previous pass, modulo 64. Inside
a subtriangle the vertices take their slots row by row (j rising), and along
a row with i rising. A stitch pass of edge k takes its slots in the order
K0, R0 ... R(s-1), K1, R(s) ... R(2s-1), K2, where Km are the kept vertices
of the edge (m steps of s = 2^(L-e) from the edge's first vertex) and Rn is
the vertex next to the edge at n steps. For edge 0 the row is (n, 1), for
edge 1 it is (2^L - 1 - n, n) and for edge 2 it is (1, 2^L - 1 - n).

==========================  =========================
pass                        slots
==========================  =========================
whole lattice, L = 0 to 3   3, 6, 15, 45
subtriangle                 45
stitch pass, edge level e   2^L + 2^e + 1
==========================  =========================

Fresh sends and re-sends
------------------------

A subtriangle re-sends the vertices that it shares with subtriangles walked
before it. Everything else in it is a fresh send.

========================  ===============================================
pass                      re-sent vertices
========================  ===============================================
U(a, b) with a > 0        left side, i = 8a
U(a, b) with b > 0        bottom row, j = 8b
V(a, b)                   diagonal shared with U(a, b)
========================  ===============================================

A fresh vertex carries the store-write flag in its lane tag when a later pass
of the same base triangle re-sends it. These are the right diagonal of
U(a, b), unless U(a, b) ends its strip, and the right side and top row of
V(a, b). Stitch passes and passes of levels 0 to 3 have no re-sends.

The boundary store is addressed by lattice point, so the writer and every
later reader of a point compute the same address:

==================================  ============================
point                               address bits [7:0]
==================================  ============================
j = 8k, k = 1 to 3                  {0, k, i[4:0]}
i = 8k, k = 1 to 3, other j         {1, k, j[4:0]}
i + j = 24, on neither line above   {000, j[4:0]}
i + j = 16, on neither line above   {1000, j[3:0]}
i + j = 8, on neither line above    {10010, j[2:0]}
==================================  ============================

Address bit 8 is the parity of the base triangle and selects one of the two
store SRAMs, so each base triangle owns one SRAM. A level-5 triangle writes
138 points. The lane tag is ``{address[8:0], write, slot[5:0]}``.

Issue fields
------------

A vertex on an edge of level e below L is sent with the place of the kept
vertex that it moves to (*Interface*, section "Micro-triangles"). Every slot
that a triangle names therefore holds the snapped position, and the
assembler can name slots without knowing where a vertex moved. The kind,
edge or corner number, weights and height address all follow from the
snapped place (i, j). For a vertex inside edge k, ``issue_u`` holds n steps
from the edge's first vertex, or 2^L - n when the edge's flip bit is set.
``issue_v`` holds j for every kind.

The height index j(2^L + 1) - j(j - 1)/2 + i is formed with a table of
j(j - 1)/2 for every 6-bit j, and the word and position by multiplying with
205 and shifting by 10, which equals a division by five for every index up
to 1028. The table replaces a multiplier through which the equivalence proof
of the netlist could not decide ``word_index[6]`` (*Verification*, section
"Proofs").

These fields are computed in an address pipeline of four stages (place,
snap, classify and index, divide), so the issue decision only compares
registered values. All four stages advance whenever the head of the
pipeline is issued or empty.

Issue rules
-----------

Every slot of a pass has a 7-bit sequence number, counted on across passes
and base triangles. A send may write slot s only when its sequence number is
below ``slot_floor`` + 64. The assembler keeps ``slot_floor`` at the lowest
sequence number whose vertex, or any triangle naming it, has not yet been
credited back, or that is not yet on its port.

==========  ======================================================
send        issued in cycle D when
==========  ======================================================
fresh       a ``vtx0`` credit is held and the sequence number is
            below ``slot_floor`` + 64
re-send     a ``vtx1`` credit is held, the sequence number is below
            ``slot_floor`` + 64, the first fresh vertex of the pass
            was issued before D, and the store write queue cannot
            overflow
==========  ======================================================

Because the copied vertex always belongs to an earlier pass, the second
re-send condition puts its fresh send at least two cycles before the
re-send. It is then written to the store, or waiting in the write queue,
before the re-send reads it in D + 9. The walker keeps a copy of the
assembler's write queue, updated nine cycles ahead, and holds a re-send back
when its read would meet a lane write while both queue entries are taken.

A base triangle writes only its own store SRAM. The walker does not start a
triangle while re-sends of the triangle two before it, which used the same
SRAM, are still to be issued.

Timing
------

==========================  ===================================
event                       cycle
==========================  ===================================
issue decision              D
issue registers to lane      D + 1
vertex on its port          D + 11
``hs_release`` pulse        D + 2 after the last fresh send
``bank_release`` pulse      D + 11 after the last fresh send
==========================  ===================================

A credit pulse at a vertex port in cycle C is registered in C + 1 and
counted in C + 2, so an issue decision in C + 2 may spend it. The vertex
then leaves in C + 13.

A core reset clears the walk, the hold, the address pipeline, the re-send
stream and the store queue copy. A triangle offered during reset is not
taken, and the first cycle after reset can take one.

Cycle counts
------------

The table gives the sends per base triangle and the steady-state cycles
between base triangles for a stream of one level without decimated edges,
with credits returned at once.

=====  ===========  ========  ================
level  fresh sends  re-sends  cycles per triangle
=====  ===========  ========  ================
0      3            0         11
1      6            0         12.5
2      15           0         17
3      45           0         45
4      153          27        153
5      561          159       579
=====  ===========  ========  ================

At levels 0 to 2 the two constant banks of setup limit the rate, because a
bank is released 11 cycles after the last send. At level 4 the lane is busy
in every cycle. At level 5 the assembler's two-triangle cells take 576
cycles and the slot floor adds three more.
