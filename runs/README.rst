Runs
====

Each row is a run of the full design that decided something, with a record
of its own in this folder. Setup slack is at SS and hold slack over SS and
FF, in ps; placement runs time with ideal clocks and estimated wires, final
runs with the built tree and extracted parasitics. Overflow is in tracks
after global routing, and DRC counts the markers that detailed routing
leaves. Area is the standard-cell area without fill and taps, and the
utilization counts cells, taps and SRAMs against the core.

=================  ====================  ==========  ===========  ======  ========  ====  ===========================
run                stage reached         WNS         TNS          hold    overflow  DRC   area
=================  ====================  ==========  ===========  ======  ========  ====  ===========================
`synth-1`_         synthesis             -30 (est.)  --           --      --        --    9,241.9 um2, 53% at sizing
`place-1`_         placement, no repair  -110.7      -19,257.5    +6.2    --        --    57.9%
`place-2`_         placement             +16.1       0            +2.6    --        --    59.0%, scan check failed
`eqcheck-1`_       equivalence           --          --           --      --        --    no answer with unit borders
`final-1`_         GDS                   not timed   not timed    --      620       3     11,269.9 um2, 61.2%
`final-2`_         GDS                   +17.9       0            +5.6    379       0     11,148.6 um2, 60.7%
=================  ====================  ==========  ===========  ======  ========  ====  ===========================

.. _synth-1: synth-1.rst
.. _place-1: place-1.rst
.. _place-2: place-2.rst
.. _eqcheck-1: eqcheck-1.rst
.. _final-1: final-1.rst
.. _final-2: final-2.rst

Stage times
-----------

Times of the last run, on 8 cores of the 15-core machine. The layout steps
run the stock flow on the router named in ``tools/``.

=======================  ===========
stage                    time
=======================  ===========
synthesis                68 s
floorplan                21 s
placement and repair     63 s
placed timing report     6 s
equivalence check        23 s
clock tree               62 s
routing                  46 s
final report and GDS     38 s
final timing report      11 s
early sign-off checks    3 min 49 s
floorplan check          23 s
=======================  ===========

The last run places 74,508 cells (without fill and taps) and six SRAMs. Its
sign-off run has not been made, so the figures above are the flow's own.
The SRAMs have a typical view only, so every figure that rests on their
timing is an estimate.
