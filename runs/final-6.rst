final-6: the revision with STATUS bit 3, on a new frozen outline
================================================================

This run built the layout of commit afb9019, whose RTL adds ``STATUS`` bit
3 to the ring, with ``make final FLOW_CPUS=7-14`` and the default of 8
threads. The hooks and settings are those of `final-5`_, with the outline
frozen as below.

Synthesis gave 65,352 cells and 9,442.1 um2 of standard cells, against
62,681 and 9,241.9 um2 before. The ring itself grew by 14 cells; most of the
rest is in the lane (37,667 to 39,719 cells), because synthesis moves with
small changes of its input. On the outline of final-5 this netlist reached
53.6%, above the floorplan check's bar of 53.5%, so the core was sized again
from this netlist at 53% and frozen in ``flow/config.mk``::

    core size: 203.47 x 127.17 um from the netlist
    core size: frozen at 203.47 x 127.17 um
    core size: cells 9442.1 um2, macros 4253.6 um2, core 203.47 x 127.17 um, utilization 52.9%

The straps, macros and power feed points follow the outline by query, and
the sign-off configuration's feed points still lie on straps. The flow's
own figures::

    place: setup WNS -26.7 ps, TNS -614.9 ps, hold WNS 2.4 ps
    cts: hold WNS 10.0 ps over both modes, 0 hold ends missed
    eco: before: setup WNS 12.6 ps, hold WNS 6.0 ps, 0 hold ends, 53 slew and 0 capacitance misses
    eco: after: setup WNS 12.6 ps, hold WNS 11.9 ps, 0 hold ends, 0 slew and 0 capacitance misses
    final: setup WNS 12.6 ps, TNS 0.0 ps, hold WNS 11.9 ps over both modes
    final: 0 router markers in 7_eco_drc.rpt

Global routing ended with 685 tracks of overflow on 527 gcell edges, all
with free tracks nearby and 637 of them on M6. Detailed routing cleared
them and left no marker. A second run of the flow from a clean build gave
the same figures.

=============================  ==================  ==================
figure                         final-5             final-6
=============================  ==================  ==================
synthesized cells              62,681              65,352
core                           202.18 x 126.36 um  203.472 x 127.17 um
placed cells                   75,396              78,079
cell area                      11,201.5 um2        11,413.3 um2
utilization, routed            60.9%               60.9%
setup WNS, final (flow)        +12.9 ps            +12.6 ps
hold WNS, final (flow)         +12.6 ps            +11.9 ps
SLVT share                     12.87%              16.09%
=============================  ==================  ==================

The whole sign-off run on this layout is `signoff-3`_.

.. _final-5: final-5.rst
.. _signoff-3: signoff-3.rst
