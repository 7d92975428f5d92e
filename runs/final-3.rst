final-3: synchronizer stages paired in the chains, and the first ECO
=====================================================================

This run rebuilt the layout of `final-2`_ with one change, the scan
stitcher that puts every synchronizer's second stage right behind its first
(see `signoff-1`_). It was built in a separate folder while the whole
sign-off run still read ``build/dmt``.

::

    scan: 2 synchronizer first stages each followed by their second
    scan: 6 synchronizer first stages each followed by their second
    scan: 8 chains, 1 lockup latches
    final: setup WNS 10.2 ps, TNS 0.0 ps, hold WNS 7.0 ps

The hold figure is the functional mode's alone, since the final report did
not yet time ``shift``.

Insertion delay
---------------

The clock check on the routed design failed::

    clock: registers: latency 303.4 to 332.5 ps, mean 318.1 ps, skew 29.1 ps
    clock: macro u_height_store.u_buf1_bank0.u_macro/clk (fakeram7_128x64) at 377.6 ps, +59.6 ps from the register mean
    clock: FAIL insertion delay 377.6 ps is above 350 ps

Each SRAM's own ``BUFx8`` hung on the leaf net of the nearest register, so
the SRAM was clocked one buffer after that register, 41 to 60 ps after the
register mean. The buffer is now fed from the net one level above the leaf,
where it takes the place of a leaf buffer. In `final-4`_ the SRAMs arrive 7
to 26 ps after the register mean and the insertion delay is 323.4 ps.

First ECO
---------

The ECO stage was first run on this run's routed database. It timed both
modes on extracted parasitics and found the ring-to-core hold misses of
``shift`` that sign-off had reported::

    eco: before: setup WNS 10.2 ps, hold WNS -149.5 ps, 34 hold ends, 0 slew and 0 capacitance misses
    eco: 3162 nets to route again
    eco: after: setup WNS 10.1 ps, hold WNS 12.5 ps, 0 hold ends, 0 slew and 0 capacitance misses

Repair added 1,435 hold buffers and resized 289 cells. The router cleared
its markers in four rounds and left none, and the whole stage took 40 s.
The flow's own hold figure, -149.5 ps at SS, lies 5 ps from sign-off's
-154.5 ps on the same paths.

=========================  ============  ============
figure                     before ECO    after ECO
=========================  ============  ============
hold WNS, both modes       -149.5 ps     +12.5 ps
hold ends missed           34            0
setup WNS                  +10.2 ps      +10.1 ps
router markers             0             0
=========================  ============  ============

Nothing else was checked on this layout.

.. _final-2: final-2.rst
.. _final-4: final-4.rst
.. _signoff-1: signoff-1.rst
