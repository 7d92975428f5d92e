Interface
=========

The tessellator ``dmt`` takes base triangles and compressed height blocks
from the front end and sends displaced micro-triangles to primitive setup.
This document states what is seen at its ports, fully enough to build a
testbench from. All data ports are registered inside the block: an input
goes straight into a flip-flop and an output comes straight from one.

Ports
-----

==================  ====  =====  =====  =============================================
port                dir   width  edge   meaning
==================  ====  =====  =====  =============================================
``clk``             in    1      west   core clock, 943 ps
``rst_n``           in    1      west   core reset, active low
``bt_valid``        in    1      west   base-triangle beat offered
``bt_ready``        out   1      west   base-triangle beat accepted this cycle
``bt_data``         in    256    west   base-triangle beat
``cb_valid``        in    1      west   compressed-block beat offered
``cb_ready``        out   1      west   compressed-block beat accepted this cycle
``cb_data``         in    128    west   compressed-block beat
``vtx0_valid``      out   1      east   vertex on port 0
``vtx0_data``       out   134    east   vertex on port 0
``vtx0_credit``     in    1      east   one vertex credit returned for port 0
``vtx1_valid``      out   1      east   vertex on port 1
``vtx1_data``       out   134    east   vertex on port 1
``vtx1_credit``     in    1      east   one vertex credit returned for port 1
``tri0_valid``      out   1      east   micro-triangle on port 0
``tri0_data``       out   24     east   micro-triangle on port 0
``tri0_credit``     in    1      east   one triangle credit returned for port 0
``tri1_valid``      out   1      east   micro-triangle on port 1
``tri1_data``       out   24     east   micro-triangle on port 1
``tri1_credit``     in    1      east   one triangle credit returned for port 1
``ring_clk``        in    1      south  ring clock, 4 ns, asynchronous to ``clk``
``ring_rst_n``      in    1      south  ring reset, active low
``ring_in_valid``   in    1      south  flit from the previous ring node
``ring_in_data``    in    16     south  flit from the previous ring node
``ring_out_valid``  out   1      south  flit to the next ring node
``ring_out_data``   out   16     south  flit to the next ring node
``scan_en``         in    1      south  scan shift enable, low in functional mode
``scan_in``         in    8      south  scan chain inputs
``scan_out``        out   8      south  scan chain outputs
==================  ====  =====  =====  =============================================

A handshake transfers a beat in every rising edge of ``clk`` at which both
valid and ready are high. The front end must hold a beat and its valid until
it is accepted. ``bt_ready`` and ``cb_ready`` are register outputs gated
by the core's synchronized reset, so they fall as soon as ``rst_n`` is
asserted. They do not depend on the valid of the same cycle. Once the first
beat of the first block after a core reset is accepted, ``cb_ready`` stays
high until the block's last beat is accepted, so a front end that offers
that block without gaps transfers it in 4 or 8 consecutive cycles.

Parameters of ``dmt``:

=============  =======  ==============================================
parameter      default  meaning
=============  =======  ==============================================
``LANES``      1        vertex lanes; only 1 is built, and from revision
                        2 on any other value stops elaboration with an
                        error
``CREDITS``    16       depth of each of primitive setup's four input
                        buffers, and the reset value of each credit
                        counter
=============  =======  ==============================================

Number formats
--------------

Positions are IEEE 754 binary32 (FP32) and directions binary16 (FP16). A
vector of four components is packed with x in the lowest bits, then y, z
and w. In a 128-bit position x is bits [31:0] and w bits [127:96]; in a
64-bit direction x is bits [15:0] and w bits [63:48].

Every arithmetic step is a fused multiply-add ``fma(a, b, c)``, the exact
value of a times b plus c rounded once. The rules below apply to FP32 and
FP16 alike, with the format's own precision p (24 or 11 significant bits),
least normal exponent emin (-126 or -14) and greatest exponent emax (127 or
15).

1. A subnormal input is taken as a zero of the same sign.
2. If any input is a NaN, if a times b is an infinity times a zero, or if
   a times b and c are infinities of opposite signs, the result is the
   canonical quiet NaN (FP32 ``0x7FC00000``, FP16 ``0x7E00``). A NaN's sign
   and payload are never passed on.
3. Otherwise, if a times b or c is infinite, the result is that infinity.
4. Otherwise, if the exact sum is zero, the result is -0 when a times b and
   c are both zeros with negative signs, and +0 in every other case.
5. Otherwise the exact sum is rounded to p significant bits, to nearest
   with ties to even, with no bound on the exponent. A rounded magnitude of
   at least 2^(emax+1) gives an infinity of the sum's sign. A rounded
   magnitude below 2^emin gives a zero of the sum's sign. Any other value is
   the normal number.

Lattice weights are exact dyadic numbers k / 2^L with k from 0 to 32. The
mapped height uses the exact value h / 2048 of an 11-bit height code h.
Note that this is not the usual unorm scale of h / 2047: the front end folds
the factor 2048/2047 into the height scale where it wants it.

An FP16 direction is widened to FP32 exactly, except that a subnormal is
flushed to a zero of the same sign and a NaN becomes the canonical FP32 NaN.

Base-triangle stream
--------------------

A base triangle is three beats, 0, 1 and 2, in order. Beat k carries vertex k
of the triangle in its low 192 bits and triangle fields in its top 64 bits.

=======  ==========  ==========================================================
beat     bits        field
=======  ==========  ==========================================================
k        [127:0]     position of vertex k, FP32 x, y, z, w (clip space)
k        [191:128]   displacement direction of vertex k, FP16 x, y, z, w
0        [223:192]   height scale s, FP32
0        [255:224]   height bias b, FP32
1        [194:192]   micromap level M, 0 to 5
1        [199:195]   tag, copied to every micro-triangle of this base triangle
1        [255:200]   reserved flags
2        [194:192]   level cap of edge 0 (vertex 0 to vertex 1)
2        [197:195]   level cap of edge 1 (vertex 1 to vertex 2)
2        [200:198]   level cap of edge 2 (vertex 2 to vertex 0)
2        [255:201]   reserved
=======  ==========  ==========================================================

The reserved bits of beats 1 and 2 are not read, because no flag is defined
in this revision. The front end should send zeros there.

The front end sets an edge's cap to the lower of the micromap levels of the
two triangles that share the edge, so that both receive the same cap. A
boundary edge of the mesh may carry any cap up to the triangle's own
micromap level.

The i-th base triangle uses the i-th compressed block. Both streams are
independent handshakes. The block takes at least one block ahead of its
triangle and one triangle ahead of its block, and no more is promised, so
offer each stream without waiting for beats of the other to be accepted.

Compressed-block stream
-----------------------

A block is four beats (64 bytes) or eight beats (128 bytes). Beat n carries
bits [128n+127:128n] of the block. Bit 0 of the first beat gives the format,
and so the number of beats.

64-byte block, format 0, for micromap levels 0 to 3:

============  =========================================================
bits          field
============  =========================================================
[0]           format, 0
[1]           overflow mode: 0 wraps modulo 2048, 1 clamps to 0..2047
[4:2]         shift of level 1
[7:5]         shift of level 2
[10:8]        shift of level 3
[21:11]       height of vertex 0
[32:22]       height of vertex 1
[43:33]       height of vertex 2
[76:44]       level 1: 3 corrections of 11 bits
[157:77]      level 2: 9 corrections of 9 bits
[367:158]     level 3: 30 corrections of 7 bits
[511:368]     not read
============  =========================================================

128-byte block, format 1, for micromap levels 4 and 5:

============  =========================================================
bits          field
============  =========================================================
[0]           format, 1
[1]           overflow mode: 0 wraps modulo 2048, 1 clamps to 0..2047
[16:2]        shifts of levels 1 to 5, 3 bits each, level 1 lowest
[27:17]       height of vertex 0
[38:28]       height of vertex 1
[49:39]       height of vertex 2
[73:50]       level 1: 3 corrections of 8 bits
[136:74]      level 2: 9 corrections of 7 bits
[286:137]     level 3: 30 corrections of 5 bits
[610:287]     level 4: 108 corrections of 3 bits
[1018:611]    level 5: 408 corrections of 1 bit
[1023:1019]   not read
============  =========================================================

The bits marked "not read" carry nothing in either format. Corrections are
packed from the low end of their field, the first correction lowest.

Height lattice
~~~~~~~~~~~~~~

A lattice of level L has its vertices at integer coordinates (i, j) with
i, j >= 0 and i + j <= 2^L. Vertex 0 of the base triangle is (0, 0), vertex
1 is (2^L, 0) and vertex 2 is (0, 2^L). It holds (2^L+1)(2^L+2)/2 vertices:
3, 6, 15, 45, 153 and 561 for levels 0 to 5.

The three corner heights are stored whole. The vertices that level l adds
are those of the level-l lattice whose coordinates (i, j) are not both even.
They are taken in order of j, then i, and the n-th of them takes the n-th
correction of the level. Each is the midpoint of an edge of the level l-1
lattice, whose two end points are its parents, in level-l coordinates:

===========================  ==================================
(i, j)                       parents
===========================  ==================================
i odd, j even                (i-1, j) and (i+1, j)
i even, j odd                (i, j-1) and (i, j+1)
i odd, j odd                 (i+1, j-1) and (i-1, j+1)
===========================  ==================================

With parent heights p and q, a correction c of width w read as a signed
two's-complement number, and the level's shift s, the new height is

    h = mode(((p + q) >> 1) + (c << s))

where the sum is exact and ``mode`` either reduces it modulo 2048 or clamps
it to 0..2047, as bit 1 of the block says. A 1-bit correction is therefore 0
or -1.

A block decoded for a triangle of interior level L uses levels 1 to L only.
The vertex (i, j) of the level-L lattice has the height of the vertex
(i·2^(M-L), j·2^(M-L)) of the full micromap, since no coarser vertex depends
on a finer one.

A block whose format disagrees with the micromap level (format 0 with M of
4 or 5, format 1 with M of 0 to 3) is a front-end error. The block is then
decoded by its own format, levels that the format lacks take corrections of
zero with a shift of zero, and bit 0 of the status register is set.

Edge levels and the interior level
----------------------------------

Each edge is taken with its end points in canonical order: the end point
whose 128-bit position, read as an unsigned number, is smaller comes first.
Equal positions keep the triangle's order. Both triangles on a shared edge
therefore compute the same length from the same operands.

For each vertex with position (x, y, z, w), in FP32 with the rules above:

1. The vertex is invalid if w is not above zero after flushing, or if any of
   x, y, z, w is a NaN or an infinity.
2. A seed r0 for 1/w is formed from the top seven fraction bits m of w and
   its biased exponent E. With S = floor(65536 / (128 + m + 0.5) + 0.5), a
   9-bit value from 257 to 510, r0 has biased exponent 253 - E and fraction
   bits [22:15] equal to S[7:0], the other fraction bits zero. If 253 - E is
   not above zero, r0 is +0.
3. Two Newton steps follow, each ``e = fma(-w, r, 1)`` then
   ``r = fma(r, e, r)``.
4. The screen position is ``X = fma(x, r, +0)`` and ``Y = fma(y, r, +0)``.

For each edge, with end points P and Q in canonical order:

1. ``dx = fma(1, XQ, -XP)`` and ``dy = fma(1, YQ, -YP)``.
2. ``d2 = fma(dx, dx, fma(dy, dy, +0))``.
3. The raw level is the number of k in 0 to 4 for which d2 > T·4^k, where T
   is the target squared micro-edge length from the ring (register
   ``TARGET``). T·4^k is exact, or an infinity where it overflows. A
   subnormal T is taken as a zero of its sign. Comparisons follow IEEE 754,
   so a NaN d2 or a NaN T gives 0.
4. The cap is the edge's cap from beat 2. A micromap level of 6 or 7 is
   first taken as 5, and bit 1 of the status register is set. A cap above M
   is then taken as M, with the same status bit. The block format is
   checked against M as taken.
5. The edge level e is the raw level limited to the cap. If either end
   point is invalid, e is the cap, and bit 2 of the status register is set.

The interior level L is the largest of the three edge levels. Since no edge
level exceeds M, neither does L.

Micro-vertices
--------------

Each lattice vertex (i, j) of level L gets a position and a direction.
Which formula applies depends on where the vertex lies:

- Corners take the position and direction of their input beat, bit for bit.
- A vertex inside edge k (edge 0 has j = 0, edge 1 has i + j = 2^L, edge 2
  has i = 0) lies at t = n / 2^L from the edge's canonical first end point
  A toward the second end point B. Its position is ``fma(t, PB - PA, PA)``
  per component, where ``PB - PA`` is ``fma(1, PB, -PA)`` in FP32, and its
  direction is formed the same way in FP16.
- Any other vertex uses u = i / 2^L and v = j / 2^L. Its position is
  ``fma(v, E2, fma(u, E1, P0))`` per component, with ``E1 = fma(1, P1, -P0)``
  and ``E2 = fma(1, P2, -P0)`` in FP32, and its direction the same in FP16
  with the directions D0, D1 and D2.

The mapped height is ``g = fma(h / 2048, s, b)`` in FP32, with the scale s
and bias b of beat 0 and the height code h of the vertex. The displaced
position is ``fma(g, widen(dc), pc)`` for each component c of position p
and direction d. That is the position sent.

Micro-triangles
---------------

An edge of level e below L keeps only the vertices of its own lattice: a
vertex at n steps from the edge's first vertex in triangle order (vertex k
for edge k) is kept when n is a multiple of 2^(L-e). Every other vertex
inside the edge is moved onto the kept vertex at the multiple of 2^(L-e)
just below n, that is toward the edge's first vertex.

The micro-triangles of a base triangle are those of its level-L lattice,
with each vertex moved as above:

- (i, j), (i+1, j), (i, j+1) for i + j <= 2^L - 1,
- (i+1, j), (i+1, j+1), (i, j+1) for i + j <= 2^L - 2,

each named in exactly that order, which is the base triangle's winding; a
rotation of the three is a different triangle. A triangle in which two
vertices have become one is not sent. A level-4 triangle with no
decimated edge has 256 micro-triangles over 153 distinct vertices.

The set of micro-triangles of a base triangle is fixed by these rules; the
order in which they leave, and the slots they use, are free within the rules
below. A vertex may be sent that no triangle names, also after the last
micro-triangle of its base triangle.

Output ports
------------

A vertex beat on ``vtx0`` or ``vtx1``:

===========  ====================================================
bits         field
===========  ====================================================
[127:0]      displaced clip-space position, FP32 x, y, z, w
[133:128]    slot of primitive setup's 64-entry vertex window
===========  ====================================================

A micro-triangle beat on ``tri0`` or ``tri1``:

===========  ====================================================
bits         field
===========  ====================================================
[5:0]        slot of the first vertex
[11:6]       slot of the second vertex
[17:12]      slot of the third vertex
[22:18]      tag of the base triangle
[23]         last micro-triangle of the base triangle
===========  ====================================================

The micro-triangles of one base triangle all leave before any of the next
one, and the last of them carries bit 23. When the last cycle of a base
triangle carries a triangle on both ports, bit 23 is on ``tri1``. Base
triangles leave in the order in which they came in.

Primitive setup is modelled as follows. Each port feeds a buffer of
``CREDITS`` entries. A vertex writes its position into its slot when it
leaves its buffer. A triangle reads its three slots when it leaves its
buffer, and only after every vertex that arrived in the same or an earlier
cycle has been written; within one cycle the vertices are taken first. Primitive setup returns a credit for each
entry it frees, vertex credits without waiting for triangles and triangle
credits without waiting for vertices.

Credits and slots
-----------------

Each of the four ports has a credit counter that is reset to ``CREDITS``,
falls by one for each beat sent on the port, and rises by one for each cycle
in which the port's credit input is high. A beat is never sent without a
credit. Credit pulses in any cycle in which the core is in reset are
ignored; primitive setup is reset by the same ``rst_n`` and returns none then.

A credit pulse at a port's credit input in cycle C can be spent by a send
that is issued in cycle C + 2 at the earliest. This is the credit-to-issue
delay, 2 cycles. A vertex send issued in cycle D leaves on its port in cycle
D + 11; this is the lane latency. So a vertex port held without credits and
given a single credit in cycle C shows its next vertex in cycle C + 13 when a
vertex is waiting for it.

A vertex send and a triangle that names the same slot may leave in the
same cycle, and primitive setup takes the vertex first. A slot is written
again only after every triangle that names its earlier vertex has had its
credit returned, since a returned triangle credit means primitive setup has
read that triangle's slots, and after the earlier vertex's own credit has
returned, since a vertex that no triangle names may still wait in a vertex
buffer. Vertex ports 0 and 1 never carry the same slot
in one cycle.

With one lane, fresh vertices leave on ``vtx0`` and vertices re-sent from
the boundary store on ``vtx1``. A stream of level-4 triangles with all
credits available then leaves one base triangle every 153 cycles.

The credit loop of a vertex port is 14 + R cycles: a send issued in cycle D
is on its port in cycle D + 11, primitive setup pulses its credit in cycle
D + 12 + R, and that credit is spent by a send issued in cycle D + 14 + R at
the earliest. R is primitive setup's own credit-return delay, 0 for one
that registers the beat on arrival and pulses its credit in the next cycle.
The 16 credits of ``vtx0`` carry one fresh vertex a cycle while the loop is
16 cycles or shorter, so the rate of 153 cycles holds when primitive setup
frees each vertex entry as it arrives and pulses its credit no later than
three cycles after the cycle in which the beat was on its port (R of 2 or
less). Each cycle beyond that adds 153/16, about 9.6 cycles, to each level-4
base triangle, because ``vtx0`` then waits for its credits: a level-4
triangle takes 153 x (14 + R)/16 cycles. The bench's ``credits`` run
returns every credit at a fixed delay R from 0 to 8 and measures this (see
the verification document, section Runs).

Register ring
-------------

The ring carries 16-bit flits, one hop per ``ring_clk`` cycle. A message is
three flits in consecutive cycles with ``ring_in_valid`` high: a header and
then the low and high halves of a 32-bit data word. Every message leaves on
``ring_out`` exactly three ``ring_clk`` cycles after it came in, flit by
flit. Messages may follow each other without a gap.
``ring_out_data`` is zero in every cycle in which ``ring_out_valid`` is low.
A message must not be broken by an idle cycle: the node takes the first
valid flit after an idle cycle as a header.

=========  =====================================================
header     field
=========  =====================================================
[7:0]      register address
[9:8]      reserved, passed on unchanged
[10]       1 write, 0 read
[11]       response: set by the node that answers
[15:12]    hop count
=========  =====================================================

A message with the response bit clear and a hop count of zero is for this
node. A write is applied, and a read has its data flits replaced by the
register's value; either way the message is passed on with the response
bit set. A message with the response bit clear and a non-zero hop count is
passed on with the hop count one lower. A message with the response bit set
is passed on unchanged.

==========  ======  ====  ============  =========================================
register    addr    kind  reset value   meaning
==========  ======  ====  ============  =========================================
``ID``      0x00    RO    0x444D5402    block identity and revision
``TARGET``  0x01    RW    0x38800000    target squared micro-edge length T, FP32
                                        (2^-14)
``STATUS``  0x02    RO    0, bit 3 as   sticky front-end errors: [0] block
                                        format, [1] cap or micromap level out
                          below         of range, [2] invalid vertex; and
                                        [3] ``TARGET`` pending
``CAPS``    0x03    RO    0x00004051    what this block was built with
==========  ======  ====  ============  =========================================

==========  ======================================================
``CAPS``    field
==========  ======================================================
[3:0]       vertex lanes (1)
[7:4]       highest micromap level (5)
[15:8]      slots of primitive setup's vertex window (64)
[31:16]     zero
==========  ======================================================

Read the lane count in ``CAPS`` rather than assume it. ``ID`` and ``CAPS``
are constants: they read the same during and right after a core reset, and
in the first ``ring_clk`` cycle after a ring reset ends.

A write to a read-only or unused address changes nothing, and a read of an
unused address (0x04 to 0xFF) returns zero. Status bits 0 to 2 are set in the core domain,
seen in the ring domain two or three ``ring_clk`` cycles later, and cleared
only by a core reset.

The core works from its own copy of ``TARGET``. The ring side offers its
value to the core after each write to ``TARGET`` and after its own reset.
The core side asks for the value after its own reset, and ``bt_ready`` stays
low until that first copy has arrived. A base triangle uses the copy that the
core holds when its beat 2 is accepted, for all three of its edges.

The core captures a value only from a request that it has seen rise after
its own reset. A request that is already high when the core's reset ends is
acknowledged without a capture, and the value comes with the next request.
After a core reset whose pin is low for at most three ``clk`` cycles, with no
``TARGET`` write and no ring reset in the 40 ``ring_clk`` cycles before it,
no request is high when the reset ends, so the core takes ``TARGET`` in one
transfer and ``bt_ready`` rises within 20 ``clk`` cycles of the cycle in
which ``rst_n`` rises. After a longer core reset, under the same
conditions, ``bt_ready`` rises within 40 ``clk`` cycles.

Status bit 3 shows whether the core holds the value of ``TARGET``. It is 1
from a write to ``TARGET`` until the core has captured the value written,
from a ring reset until the core has captured the default, and from a core
reset until the core has fetched ``TARGET`` again. It is 0 otherwise. The
bit is read live in the ring domain and is not sticky. A core reset reaches
it two or three ``ring_clk`` cycles late, like the error bits. With no other
transfer open and both clocks at their rated periods, every read of
``STATUS`` whose header arrives four or more ``ring_clk`` cycles after the
last flit of the write shows bit 3 as 0.

``TARGET`` decides the level of every edge, and the two triangles on a
shared edge agree on its level only when both use the same value. Write
``TARGET`` only while you offer no base-triangle beat, after any beat of a
triangle: stop offering before the write, read ``STATUS`` until bit 3 is 0,
and only then offer the next beat. A write while base-triangle beats are
accepted is outside this interface, because triangles accepted around it
may use either value and can then leave cracks along their shared edges.

Resets
------

Both resets are asserted asynchronously and released synchronously inside the
block, two edges of their own clock after the pin rises. ``rst_n`` and
``ring_rst_n`` must be held high in scan shift.

A core reset alone clears everything in the ``clk`` domain. Triangles,
blocks and sends in flight are dropped; the credit counters return to
``CREDITS``; ``bt_ready`` and ``cb_ready`` are low during the reset. After it,
the core fetches the ring's current ``TARGET``, and the first beats accepted
are beat 0 of a new triangle and the first beat of a new block. The
front end is reset by the same ``rst_n``, like primitive setup, and must
restart both streams at those boundaries: a beat that it held offered across
the reset is dropped, and the first base triangle after the reset pairs with
the first block after it. A front end that kept offering beat 1 of a
triangle whose beat 0 was taken before the reset would have it read as
beat 0, and every later triangle and block would then be misframed. Nothing
in the streams lets the block detect this.

Keep ``ring_clk`` running: after a core reset, ``bt_ready`` stays low until
the core has fetched ``TARGET`` over the ring.

A ring reset alone clears the ring node and resets ``TARGET``, and leaves
``STATUS`` bits 0 to 2 as they were. A message in flight is dropped, and the
ring input accepts nothing during the reset. After it, the first valid flit
is taken as a header, and the core receives the default ``TARGET``. The
core keeps working through a ring reset.

A reset of either side while a transfer of ``TARGET`` is open leaves both
sides idle and then starts the transfer again, so the core never holds a
mixture of two values.

Revision 2
----------

Revision 2 is the block of release 1.3. It differs from revision 1 (releases
1.0 to 1.2) only in two ring registers, and nothing changes at the pins or in
timing at the ports.

==========  ======  ==============================  ==========================
register    addr    revision 1                      revision 2
==========  ======  ==============================  ==========================
``ID``      0x00    0x444D5401                      0x444D5402
``CAPS``    0x03    unused: reads zero              0x00004051, as above
==========  ======  ==============================  ==========================

Software that reads ``ID`` bits [7:0] can tell the two apart. The low data
flit of a read differs in bits 0 and 1 at 0x00 and in bits 0, 4, 6 and 14
at 0x03, and nowhere else.

Scan
----

``scan_en`` high shifts eight chains from ``scan_in[n]`` to ``scan_out[n]``
with both clocks running at 10 ns. The chains are stitched after placement
and their lengths and order are given in the layout's scan report. In
functional mode ``scan_en`` must be low.
