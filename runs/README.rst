Runs
====

Each row is a run of the full design that decided something, with a record
of its own in this folder. Setup slack is at SS and hold slack over SS and
FF, in ps; placement runs time with ideal clocks and estimated wires, final
runs with the built tree and extracted parasitics. Overflow is in tracks
after global routing, and DRC counts the markers that detailed routing
leaves. Area is the standard-cell area without fill and taps, and the
utilization counts cells, taps and SRAMs against the core. From final-4 on,
hold covers the shift mode as well.

=================  ====================  ==========  ===========  ======  ========  ====  ===========================
run                stage reached         WNS         TNS          hold    overflow  DRC   area
=================  ====================  ==========  ===========  ======  ========  ====  ===========================
`synth-1`_         synthesis             -30 (est.)  --           --      --        --    9,241.9 um2, 53% at sizing
`place-1`_         placement, no repair  -110.7      -19,257.5    +6.2    --        --    57.9%
`place-2`_         placement             +16.1       0            +2.6    --        --    59.0%, scan check failed
`eqcheck-1`_       equivalence           --          --           --      --        --    no answer with unit borders
`final-1`_         GDS                   not timed   not timed    --      620       3     11,269.9 um2, 61.2%
`final-2`_         GDS                   +17.9       0            +5.6    379       0     11,148.6 um2, 60.7%
`signoff-1`_       whole sign-off        +23.0       0            -154.5  --        0     same layout as final-2
`final-3`_         GDS, first ECO        +10.1       0            +12.5   --        0     clock check failed
`final-4`_         GDS, sign-off groups  +12.9       0            +12.6   273       0     11,201.4 um2, 60.9%
`final-5`_         GDS, sign-off groups  +12.9       0            +12.6   273       0     11,201.5 um2, 60.9%
`signoff-2`_       whole sign-off        +18.9       0            +11.5   --        0     same layout as final-5, PASS
=================  ====================  ==========  ===========  ======  ========  ====  ===========================

.. _synth-1: synth-1.rst
.. _place-1: place-1.rst
.. _place-2: place-2.rst
.. _eqcheck-1: eqcheck-1.rst
.. _final-1: final-1.rst
.. _final-2: final-2.rst
.. _signoff-1: signoff-1.rst
.. _final-3: final-3.rst
.. _final-4: final-4.rst
.. _final-5: final-5.rst
.. _signoff-2: signoff-2.rst

Stage times
-----------

Times of the last run, on 8 cores of the 15-core machine. The layout steps
run the stock flow on the router named in ``tools/``.

=======================  ===========
stage                    time
=======================  ===========
synthesis                70 s
floorplan                20 s
placement and repair     75 s
placed timing report     6 s
clock tree and repair    98 s
routing                  50 s
ECO                      44 s
final report and GDS     30 s
final timing report      25 s
hand-off views           108 s
floorplan check          23 s
=======================  ===========

The last run places 75,396 cells (without fill and taps) and six SRAMs.
Its layout was checked by sign-off group by group, not yet by a whole run.
The SRAMs have a typical view only, so every figure that rests on their
timing is an estimate.
