Height decoder and height store
===============================

The decoder turns each compressed block into the height lattice of its
triangle and writes it into one buffer of the height store, while the walker
reads the other buffer. It builds the lattice one level at a time, coarse to
fine, and uses the buffer itself as working storage. Each level is read back
from one end of the buffer while the next level is written at the other end.
Only the block, two short height queues and the pipeline registers are held
in flip-flops.

Blocks and level entries
------------------------

The block is kept in eight beat slots of 128 bits, one clock gate per slot,
and ``cb_data`` goes straight into them. The first beat's bit 0 says whether
four or eight beats follow. The level entry ``{L, M}`` from setup is held in
a one-entry register.

A decode starts when a complete block and a level entry are both in and the
buffer of that triangle is free. Triangle n uses buffer n mod 2, and both
buffers are free after reset. At the start the decoder copies the format, the
overflow mode and the shifts out of the block and L out of the level entry,
so you can send the next block while the decode runs. Beat slot k takes the next block's beat k once
the decode has read every correction below bit 128(k+1), and slots 4 to 7 are
free at once behind a 64-byte block.

A block whose format disagrees with M gives a one-cycle pulse on
``err_format`` in the cycle after the start. It is decoded by its own format,
and levels that the format lacks use correction 0 and shift 0.

Decode order
------------

Level l is made from the rows of level l-1. For each row r of level l-1 the
decoder runs two passes:

========  =================  ==================================================
pass      writes             from
========  =================  ==================================================
even      row 2r of level l  row r, with a midpoint between each two neighbours
odd       row 2r+1           rows r and r+1, two new heights per column
========  =================  ==================================================

The last row of level l-1 has an even pass only. Since the passes produce
level l in row-major order, they take the level's corrections in exactly the
order of the block, two a cycle. Each issue step makes two predictions. An
even step writes old, new, old, new (and the row's last old height), and an
odd step writes two new heights. Level 1 takes its parents straight from the
corner heights. A lattice of level 0 is one word of the three corners.

The pipeline has three stages. The issue stage fetches two corrections and
shifts them, stage 1 adds them to the parent averages and wraps or clamps,
and stage 2 packs the heights into words of five. The buffer port is driven
from the stage-2 registers, so a word is written at the end of the cycle in
which it fills.

Two read streams feed the issue stage, each through a queue:

===========  =====  ===========================================================
stream       depth  reads
===========  =====  ===========================================================
upper rows   8      every row of level l-1 twice, for the even and the odd pass
lower rows   6      rows 1 to the last of level l-1, once, as one run
===========  =====  ===========================================================

Writes take a bank first and the reads use the banks that are left. A read
of a level waits until its word has been written, which only stalls the
small levels.

Storage use
-----------

A buffer has 64 words in each bank, 128 in all, word w in bank w[0] at
address w[6:1]. Level L, the interior level, is written from word 0 in the
layout of the specification (Decoder and height store). Each level below it
alternates between the two ends of the buffer: level l starts at word 0 when
L - l is even and otherwise ends at word 127.

=====  ======  =====================  =====================
level  words   words when L = 5       words when L = 4
=====  ======  =====================  =====================
5      113     0 to 112
4      31      97 to 127              0 to 30
3      9       0 to 8                 119 to 127
2      3       125 to 127             0 to 2
1      2       0 to 1                 126 to 127
=====  ======  =====================  =====================

Only at L = 5 do two levels share words. Level 5 fills words 0 to 112 while
level 4 is read from words 97 to 127, and the rows are read in the order in
which they are overwritten. The writer stays at least 75 heights (15 whole
words) behind the oldest level-4 height that is still to be read, the
closest point being level-4 row 15.

Height positions past the end of the lattice in its last word are written
as zero, and so are bits [63:55] of every word. The words above the lattice
are left as the lower levels wrote them.

Cycle counts
------------

The count depends only on L. It runs from the start of the decode to the
first cycle with ``hs_valid`` high. The start itself comes one cycle after
the last of the block's last beat, the level entry and the buffer's
release.

============  ======================
L             start to ``hs_valid``
============  ======================
0             4
1             6
2             19
3             38
4             96
5             331
============  ======================

A stream of level-4 triangles, with the walker holding each buffer for 153
cycles, leaves the walker waiting only for the first lattice.

Offer and release
-----------------

A finished buffer is offered on ``hs_valid`` and ``hs_buf`` until
``hs_ready`` takes it. The last word is written at the edge before
``hs_valid`` rises, so the walker may read from the cycle in which it takes
the buffer. When both buffers are finished they are offered in order. The
walker's ``hs_release`` frees a buffer for the decode two triangles later.

Height store
------------

Buffer b is SRAM instances ``u_buf<b>_bank0`` and ``u_buf<b>_bank1``. The
lane's read port takes a bank when it addresses that buffer, and the
decoder has it otherwise. The seventh address bit is 0. ``rd_data`` and
``dec_rdata`` return ``{bank 1, bank 0}`` of the buffer that each bank last
read, through a 2:1 select and nothing else.

Reset
-----

A core reset drops the block, the level entry, the decode in progress and
any offer, and leaves both buffers free. ``cb_ready`` and ``lvl_ready`` are
low during the reset, and ``cb_ready`` is also gated with the reset so that
the front end sees it low from the cycle in which the reset is asserted.
The first beat after a reset is the first beat of a block.
