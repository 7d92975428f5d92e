synth-1: first synthesis of the full RTL
========================================

Synthesis at SS (943 ps) with LVT, RVT and SLVT cells, LVT flops, every
register kept, and the platform's narrow cells and ``DFFHQx4`` barred. The
table counts each gate with the unit whose registers it feeds
(``build/dmt/reports/synth_units.rst``, written by ``make synth``).

==================  =======  =======  ===========
unit                cells    flops    area (um2)
==================  =======  =======  ===========
``u_setup``           11860     5498       2282.7
``u_decoder``          5505     1558        899.0
``u_height_store``      277        4       1476.1
``u_walker``           2097      486        301.2
``u_lane``            37667     4150       4946.4
``u_assembler``        4815     1269       3513.3
``u_ring``              451      186         74.9
top level                 9        4          1.9
total                 62681    13155      13495.5
==================  =======  =======  ===========

The areas include the SRAMs (1,444.6 um2 in the height store and 2,809.0
um2 in the assembler). The threshold mix of the 62,675 standard cells is
LVT 43.8%, RVT 46.3% and SLVT 9.9%, against the limit of 28% SLVT.

What it decided
---------------

The standard cells take 9,241.9 um2, against the plan's estimate of about
7,700 um2, and the lane alone has 37,667 cells against 33,000. The core is
sized from this run (202.18 by 126.36 um, see the floorplan document). With
``LANES`` at 1 the synthesized count is already 62,681 against the
requirement's estimate of 52,000 placed cells, so a second lane was not
tried.

Synthesis estimated the clock missed by 30 ps, on the path from the core
reset synchronizer to ``cb_ready``::

    Note: [FLOW-040] 62681 cells, 13155 of them registers, area 13369.7; the clock of 943 ps
    is missed by 30 ps, by an estimate of the layout
    Note: [FLOW-046] the latest path runs from u_core_reset.u_second/QN to cb_ready

After placement and repair that path meets timing (see the runs table).
