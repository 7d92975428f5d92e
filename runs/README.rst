Runs
====

Each row is a run of the full design that decided something, with a record
of its own in this folder. Setup slack is at SS and hold slack over SS and
FF, in ps; placement runs time with ideal clocks and estimated wires, final
runs with the built tree and extracted parasitics. Overflow is in tracks
after global routing, and DRC counts the markers that detailed routing
leaves. Area is the standard-cell area without fill and taps, and the
utilization counts cells, taps and SRAMs against the core. From final-4 on,
hold covers the shift mode as well. The power ECO runs start from release
1.0's routed layout; their area is the flow's, registers and clock tree
included, and their power is sign-off's at the workload unless marked as
an estimate. The spare-cell runs start from release 1.1's routed layout,
and their area is the flow's as well, tie cells left out. The metal run
starts from release 1.2's routed layout and changes wires alone. The
speed grade's runs (``fast-``) are timed at 892 ps; their slack marked
``flow`` is the flow's own on its extraction, the others are sign-off's.

=================  ====================  ==========  ===========  ======  ========  ====  ===========================
run                stage reached         WNS         TNS          hold    overflow  DRC   area
=================  ====================  ==========  ===========  ======  ========  ====  ===========================
`synth-1`_         synthesis             -30 (est.)  --           --      --        --    9,241.9 um2, 53% at sizing
`place-1`_         placement, no repair  -110.7      -19,257.5    +6.2    --        --    57.9%
`place-2`_         placement             +16.1       0            +2.6    --        --    59.0%, scan check failed
`equivalence-1`_   equivalence           --          --           --      --        --    no answer with unit borders
`final-1`_         GDS                   not timed   not timed    --      620       3     11,269.9 um2, 61.2%
`final-2`_         GDS                   +17.9       0            +5.6    379       0     11,148.6 um2, 60.7%
`signoff-1`_       whole sign-off        +23.0       0            -154.5  --        0     same layout as final-2
`final-3`_         GDS, first ECO        +10.1       0            +12.5   --        0     clock check failed
`final-4`_         GDS, sign-off groups  +12.9       0            +12.6   273       0     11,201.4 um2, 60.9%
`final-5`_         GDS, sign-off groups  +12.9       0            +12.6   273       0     11,201.5 um2, 60.9%
`signoff-2`_       whole sign-off        +18.9       0            +11.5   --        0     same layout as final-5, PASS
`final-6`_         GDS, new outline      +12.6       0            +11.9   685       0     11,413.3 um2, 60.9%
`signoff-3`_       whole sign-off        +24.6       0            +11.5   --        0     same layout as final-6, PASS
`signoff-4`_       whole sign-off        +24.6       0            +11.5   --        0     same layout, cb_ready check, PASS
`views-1`_         hand-off views        +24.6       0            +11.5   --        --    same layout, views read back, PASS
`final-7`_         GDS, hold repair      +11.1       0            +9.7    751       0     11,231.8 um2, 60.2%
`final-8`_         GDS, height store     +17.0       0            +10.1   74        0     11,178.7 um2, 60.0%
`final-9`_         GDS, proofs' RTL      +13.6       0            +9.6    69        0     11,088.6 um2, 59.7%
`release-1.0`_     release sign-off      +18.8       0            +7.6    69        0     same layout as final-9, PASS
`eco-power-1`_     power ECO, stopped    --          --           --      --        --    placement check failed
`eco-power-2`_     power ECO, routed     -4.5        -4.5         -14.9   --        0     11,037.1 um2, frozen failed
`eco-power-3`_     power ECO, sign-off   +2.6        0            +7.3    --        0     11,031.2 um2, 56.99 mW
                   groups
`eco-power-4`_     power ECO, routed     +0.7 flow   0            +10.1   --        0     11,012.4 um2, 57.05 mW est.
`eco-power-5`_     power ECO, sign-off   +2.9        0            +7.5    --        0     11,031.8 um2, 56.965 mW
                   groups
`release-1.1`_     release sign-off      +2.9        0            +7.5    --        0     same layout as eco-power-5,
                   with the ECO                                                           dmt-power OPEN on power
`spare-1`_         spare-cell ECO,       +2.8        0            +7.5    --        0     11,306.4 um2, 56.971 mW,
                   whole sign-off                                                         PASS with the record
`spare-trial-1`_   metal fix on a copy,  +2.5        0            +7.5    --        0     same cells as spare-1,
                   frozen and slack                                                       4 nets rerouted
`release-1.2`_     release sign-off      +2.8        0            +7.5    --        0     same layout as spare-1,
                   with the spares                                                        PASS with the record
`metal-1`_         revision 2 in metal,  +2.3        0            +7.6    --        0     same cells as release 1.2,
                   whole sign-off                                                         52 nets rerouted, PASS
`release-1.3`_     release sign-off      +2.3        0            +7.6    --        0     same layout as metal-1,
                   of revision 2                                                          PASS with the record
`fast-1`_          speed grade, whole    +14.3       0            +7.4    113       0     11,092.1 um2, 59.7%, 62.103
                   sign-off, no spares                                                    mW, record failed (no rows)
`fast-2`_          GDS, spares at        +11.3 flow  0            +9.1    --        0     160 clusters, spare reach
                   placement                                                              22.14 um, failed
`fast-3`_          GDS, corner nodes     +11.3 flow  0            +10.0   --        0     162 clusters, spare reach
                                                                                          19.68 um, failed
`fast-4`_          GDS, clusters over    +7.4 flow   0            +10.1   --        0     164 clusters, spare reach
                   gaps                                                                   15.55 um
`fast-5`_          speed grade, whole    +16.7       0            +7.6    120       0     11,511.7 um2, 61.3%, 62.287
                   sign-off                                                               mW, PASS, setup band failed
`fast-6`_          GDS, setup folded     +6.8 flow   0            +10.1   545       0     setup 98% in band
`fast-7`_          GDS, setup mirrored   +13.5 flow  0            +9.9    787       0     setup 100% in band
`fast-8`_          GDS, mirrored and     +15.5 flow  0            +6.7    61        0     setup 91% in band
                   spread
`fast-9`_          speed grade, whole    +22.7       0            +6.5    61        0     11,500.3 um2, 61.3%, 62.325
                   sign-off                                                               mW, PASS with the record
`release-1.4`_     release sign-off      +22.7       0            +6.5    --        0     same layout as fast-9,
                   of the speed grade                                                     PASS with the record
=================  ====================  ==========  ===========  ======  ========  ====  ===========================

.. _synth-1: synth-1.rst
.. _place-1: place-1.rst
.. _place-2: place-2.rst
.. _equivalence-1: equivalence-1.rst
.. _final-1: final-1.rst
.. _final-2: final-2.rst
.. _signoff-1: signoff-1.rst
.. _final-3: final-3.rst
.. _final-4: final-4.rst
.. _final-5: final-5.rst
.. _signoff-2: signoff-2.rst
.. _final-6: final-6.rst
.. _signoff-3: signoff-3.rst
.. _signoff-4: signoff-4.rst
.. _views-1: views-1.rst
.. _final-7: final-7.rst
.. _final-8: final-8.rst
.. _final-9: final-9.rst
.. _release-1.0: release-1.0.rst
.. _eco-power-1: eco-power-1.rst
.. _eco-power-2: eco-power-2.rst
.. _eco-power-3: eco-power-3.rst
.. _eco-power-4: eco-power-4.rst
.. _eco-power-5: eco-power-5.rst
.. _release-1.1: release-1.1.rst
.. _spare-1: spare-1.rst
.. _spare-trial-1: spare-trial-1.rst
.. _release-1.2: release-1.2.rst
.. _metal-1: metal-1.rst
.. _release-1.3: release-1.3.rst
.. _fast-1: fast-1.rst
.. _fast-2: fast-2.rst
.. _fast-3: fast-3.rst
.. _fast-4: fast-4.rst
.. _fast-5: fast-5.rst
.. _fast-6: fast-6.rst
.. _fast-7: fast-7.rst
.. _fast-8: fast-8.rst
.. _fast-9: fast-9.rst
.. _release-1.4: release-1.4.rst

Stage times
-----------

Times of run final-9, on 8 cores of the 15-core machine. The layout steps
run the stock flow on the router named in ``tools/``. The floorplan check
was not timed. In the release run (release-1.0) the whole ``make signoff``
took 52.8 minutes, of which the sign-off command took 37 on 8 threads, and
``make views`` with its check 3.3 minutes. In the release run of release 1.1
(release-1.1) ``make signoff`` took 102.3 minutes for both layouts, of
which the power recovery ECO took 22 minutes and the two runs of the
sign-off command 34 and 28 minutes on 10 threads.

=======================  ===========
stage                    time
=======================  ===========
synthesis                95 s
floorplan                20 s
placement and repair     64 s
placed timing report     5 s
clock tree and repair    95 s
routing                  43 s
ECO                      44 s
final report and GDS     34 s
final timing report      28 s
=======================  ===========

Run final-9 places 74,308 cells (without fill and taps) and six SRAMs. Its
layout is the one released: the release run built it again from a clean
checkout and passed the whole sign-off run and the views check on it
(release-1.0). The SRAMs have a typical view only, so every figure that
rests on their timing is an estimate.
