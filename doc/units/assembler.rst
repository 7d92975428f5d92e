Assembler
=========

The assembler ``dmt_assembler`` owns the vertex and triangle ports. It
registers the lane output onto ``vtx0``, reads re-sent vertices from the
boundary store onto ``vtx1``, names the micro-triangles of every pass by
their slots on ``tri0`` and ``tri1``, and keeps the four credit counters and
the slot floor that the walker issues against.

Interface to the walker
-----------------------

=======================  ====  =====  =============================================
signal                   dir   width  meaning
=======================  ====  =====  =============================================
``resend_valid``         in    1      re-send in the walker's issue register (D + 1)
``resend_slot``          in    6      its window slot
``resend_address``       in    9      its store address, bit 8 the store half
``fresh_take``           in    1      fresh send decided this cycle (D)
``fresh_sequence``       in    7      its sequence number
``resend_take``          in    1      re-send decided this cycle (D)
``resend_sequence``      in    7      its sequence number
``vertex_credit_ready``  out   2      a credit is held for ``vtx0``, ``vtx1``
``slot_floor``           out   7      lowest sequence number still held
``issue_floor``          in    7      lowest sequence number not yet issued
``pass_valid``           in    1      a pass starts, with the fields below
``pass_ready``           out   1      the pass queue has room
``pass_base``            in    7      sequence number of the pass's first slot
``pass_kind``            in    2      0 upright or whole lattice, 1 inverted,
                                      2 stitch
``pass_column``          in    2      a of the subtriangle
``pass_row``             in    2      b of the subtriangle
``pass_edge``            in    2      edge of a stitch pass
``pass_level``           in    3      interior level L
``pass_edge_level``      in    9      edge levels, edge k in [3k+2:3k]
``pass_tag``             in    5      tag of the base triangle
``pass_last``            in    1      last pass of the base triangle
=======================  ====  =====  =============================================

Vertex ports
------------

``vtx0`` takes the lane output register (D + 10) with the slot from the lane
tag, so a fresh send leaves in D + 11. A re-send address goes down a delay
line of eight registers beside the lane and reads the store in D + 9. The
read data arrive in D + 10 and are registered onto ``vtx1`` with the slot from
the delay line, so a re-send also leaves in D + 11. No position is carried in
flip-flops along the way.

The store is two ``dmt_sram_256x128``, one for each base-triangle parity. A
re-send of one triangle and the store writes of the next therefore never use
the same SRAM, and the next triangle cannot overwrite a point that is still
to be re-sent.

A lane output with the store-write flag is written in the cycle it arrives,
unless the same SRAM is read in that cycle. Reads win, and the write then
waits in a queue of two entries, which drains one entry in every cycle
without a read of that entry's SRAM. A read of an address that is waiting in
the queue, or that arrives from the lane in the same cycle, takes its data
from the queue. The walker's rules keep the queue from overflowing.

Micro-triangles
---------------

The assembler walks the micro-triangles of each pass in cells of up to two
lattice triangles. In an upright subtriangle or a whole lattice, a cell is
the upright triangle (i, j) with the inverted triangle (i, j). In an inverted
subtriangle, the first cell of a row holds its first inverted triangle alone
and every later cell an upright triangle with the inverted one of the same
(i, j). Cells go row by row, so the earliest slots are freed first. A stitch
pass of edge k has one cell for each step n along the edge, holding the
triangle with two edge vertices and the one with two row vertices.

A lattice triangle is dropped when two of its vertices become one
(*Interface*, section "Micro-triangles"). Only upright triangles can lose a
vertex this way. In a subtriangle, a triangle is also left out when it
touches the inside of an edge that has a stitch pass. In a stitch pass, a
triangle is left out when a lower-numbered edge's stitch pass owns it. Every
triangle names its slots in the order of the definition, which is the base
triangle's winding.

A cell leaves when all the slots it names hold vertices that are on their
ports, and when the cell after it is known. That is needed for the last flag.
The cell's triangles then go out together, two on ``tri0`` and ``tri1`` or
one on whichever port holds a credit, with ``tri0`` first. When the last cell
of a base triangle has two triangles, bit 23 is on ``tri1``.

The vertices are known to be on their ports by ``issue_floor``. The walker
gives the lowest sequence number not yet issued, and the assembler delays it
by eight cycles. Every slot below that delayed value was loaded into its port
register by the cycle in which the triangle register is loaded.

Slot floor and credits
----------------------

Each port has a counter that starts at ``CREDITS``, falls at each send (for
vertices at the issue decision, which reserves the credit), and rises one
cycle after each credit pulse. The counters ignore pulses during reset.

``slot_floor`` rises to the lowest of:

- the delayed ``issue_floor``,
- the oldest sequence number sent on each vertex port and not yet credited,
- the lowest slot named by a triangle sent on each triangle port and not yet
  credited,
- the lowest slot named by a cell still to be sent.

Each port records the sequence number of the first of every eight sends, in
four entries, and uses the oldest record as its bound. That bound is low by
at most seven sends. The vertex ports take part because primitive setup
empties its two vertex buffers independently. A vertex that no triangle
names, and whose slot is then written again from the other port, could
otherwise overwrite the newer vertex after it. Triangle credits alone do not
cover such a vertex.

A slot is written again only after its earlier vertex and every triangle
naming that vertex have been credited. When primitive setup frees each entry
as it arrives and pulses its credit no later than three cycles after the
cycle in which the beat was on its port, one level-4 base triangle still
leaves every 153 cycles. Each later cycle makes the 16 credits of ``vtx0``
the limit and adds about 9.6 cycles to each level-4 base triangle (the
interface document, section Credits and slots).

Checks
------

The RTL holds these assertions, on in every simulation:

==============================================  ===========================
property                                        where
==============================================  ===========================
a lane output arrives only 10 cycles after a    assembler
fresh send reserved ``vtx0``
a store read leaves only 10 cycles after a      assembler
re-send reserved ``vtx1``
``vtx0`` and ``vtx1`` never carry one slot      assembler
one triangle never goes to both ports           assembler
the store queue never overflows                 assembler
no send without a credit, and no credit back    each port record
without a beat in flight
==============================================  ===========================

Results
-------

==========================  ==============  ==============
figure                      walker          assembler
==========================  ==============  ==============
cells at 943 ps, SS         2,264           4,944
registers                   486             1,269
setup at 943 ps             met             met
setup at 750 ps             met             met
==========================  ==============  ==============

The figures come from synthesis of each unit on its own, with the two
``fakeram_256x128`` macros in the assembler, and rest on the synthesis
estimate of the layout. The assembler's cells divide into about 1,450 for
the triangle enumerator, 920 for the four port counters and records, and
2,580 for the store path and the port registers.
