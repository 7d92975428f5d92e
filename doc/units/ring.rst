Ring node
=========

The ring node ``dmt_ring`` passes flits of the configuration ring, holds the
registers ``ID``, ``TARGET``, ``STATUS`` and ``CAPS``, and hands ``TARGET`` to the core
through a request and acknowledge handshake. The message format, the
register map and the outcome of each reset are given in the interface
document (Interface, sections Register ring and Resets). This page describes
how the node is built and what it decides where that document leaves a
choice.

Flit path
---------

Every flit passes three registers on ``ring_clk``, so it leaves on
``ring_out`` exactly three cycles after it arrived on ``ring_in``.

==============  ===============================================================
register        contents
==============  ===============================================================
input           the flit as it arrived, its valid bit and its position in the
                message (0 header, 1 low data, 2 high data)
middle          the flit as it is passed on: the header with the response bit
                set or the hop count lowered, or a data flit replaced by the
                register value of a read
output          the middle register, with the data zero between flits; this
                register drives ``ring_out_valid`` and ``ring_out_data``
==============  ===============================================================

The position of a valid flit is one more than that of the flit before it, and
0 after position 2 or after a cycle without a valid flit. The header decides
whether the message is for this node (response bit clear, hop count zero),
and the node keeps that decision, the write bit and the address for the two
data flits.

A read replaces the low data flit with bits [15:0] of the register and the
high data flit with bits [31:16], each as the flit passes the input register.
``TARGET`` can change only by a write on this ring, and such a write is
applied before the next message reaches the node, so the two halves of a
read always belong to one value.

A write to ``TARGET`` is applied when its high data flit is in the input
register. The low half is then the flit in the middle register, because the
data of a write passes through unchanged. Writes to other addresses change
nothing.

Note that a message that is broken by an idle cycle is outside the interface.
The node takes the next valid flit as a header, and passes on the flits that
arrived before the gap as it would in a whole message.

Registers
---------

=================  =========  ==========  ===========================================
register           domain     reset       built as
=================  =========  ==========  ===========================================
``ID``             none       constant    0x444D5402, wired into the read mux
``TARGET``         ring       0x38800000  32 flip-flops behind a clock gate,
                                          enabled by a write or by the ring reset
``STATUS``         core       0           three sticky bits in the core domain,
                                          read through a synchronizer
``STATUS`` bit 3   ring       1           ``TARGET`` pending, formed from the
                                          transfer's own state
``CAPS``           none       constant    formed from the parameter ``LANES`` and
                                          the constants of the level cap (5) and
                                          the vertex window (64), wired into the
                                          read mux
=================  =========  ==========  ===========================================

``dmt`` passes ``LANES`` to the node and stops elaboration with an error for
any value other than 1, so that ``CAPS`` can never report a lane count that
was not built. The node alone takes the low four bits of ``LANES``.

Revision 2
----------

Revision 2 changed only the read mux: ``ID`` went from 0x444D5401 to
0x444D5402 and ``CAPS`` was added at 0x03, which revision 1 decoded as unused.
The low data flit of a read differs from revision 1 in bits 0 and 1 at 0x00
and in bits 0, 4, 6 and 14 at 0x03. Release 1.3 made this change in
metal alone on release 1.2's layout, from spare gates beside the node. The
patch list, the spares used and the proof against the resynthesized RTL are in
the run record ``metal-1``.

``err_set`` pulses set the ``STATUS`` bits on ``clk``. Only a core reset
clears them. The ring reads them through a two-flop synchronizer, so a bit
set in the core is seen two or three ``ring_clk`` cycles later, and a ring
reset leaves the value that you read unchanged.

TARGET transfer
---------------

The core works from its own copy of ``TARGET`` (``cfg_target``), which
changes only in one whole capture.

======================  ======  ==============================================
signal                  domain  meaning
======================  ======  ==============================================
``hold``                ring    the value offered, loaded as ``request`` rises
``request``             ring    a value is offered in ``hold``
``flushing``            ring    an empty handshake after a ring reset
``acknowledge``         core    follows the synchronized ``request``
``flush_acknowledge``   core    follows the synchronized ``flushing`` once the
                                request line is quiet
``armed``               core    the core has seen ``request`` low since its
                                reset
``loaded``              core    drives ``cfg_loaded``
======================  ======  ==============================================

The ring offers a value when a write to ``TARGET`` has not been offered yet,
after its own reset, or while the core shows ``loaded`` low. It offers only
while ``request``, ``flushing`` and both synchronized acknowledges are low.
It loads ``hold`` from ``TARGET`` and raises ``request`` on the same edge,
and drops ``request`` when it sees ``acknowledge``. The core captures
``hold`` on the first cycle in which the synchronized ``request`` is high and
``acknowledge`` is still low, and only when ``armed`` is set. The capture
sets ``loaded``. ``hold`` is therefore stable from the request to the
acknowledge, and the core never holds a mixture of two values.

Both synchronizers have no reset, so that each side sees the true level of
the other as soon as its own reset ends.

``STATUS`` bit 3 is 1 while a write waits to be offered (``pending``), while
a flush is owed or open, while ``request`` is high and its acknowledge not
yet seen, and while the synchronized ``loaded`` is low. Once the ring sees
the acknowledge of its last offer, the core has captured ``hold``, which is
then the latest ``TARGET``, so the bit falls. A core reset drops ``loaded``,
which the ring sees two or three ``ring_clk`` cycles later.

A ring reset can cut a request short while the core is still taking it in.
The ring therefore starts with a flush after every reset, which is a
handshake on ``flushing`` with ``hold`` left as it was. The core
acknowledges a flush only once ``request`` and ``acknowledge`` are both low
on its side, so no request from before the reset can still reach it. The
ring then offers the default ``TARGET``. If the core takes the old request
during the flush, it captures the unchanged ``hold``, which is a value that
it was offered before.

A core reset clears ``acknowledge``, ``armed``, ``loaded`` and ``STATUS``.
A request that is already high when the core leaves reset may be one that
the ring is about to drop, so the core acknowledges it without a capture.
The ring then sees ``loaded`` low and offers ``TARGET`` again.

Timing
------

With ``clk`` at 943 ps, a write reaches ``cfg_target`` about two
``ring_clk`` cycles and three ``clk`` cycles after its high data flit is
taken in, when no other transfer is open. A write during an open transfer
waits for its end, and a second write before the offer replaces the first.

The handshake makes no assumption about the ratio of the two clocks. All
paths between the domains are bounded to one core period in the
constraints (see Clocks and resets).

The node uses three clock gates. The gate of ``TARGET`` opens on a write and
during the ring reset, the gate of ``hold`` on an offer, and the gate of the
core copy on a capture. Each gate has its test enable on ``scan_en``.
